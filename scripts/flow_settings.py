"""Values of the flow's settings, read by sourcing flow/settings.tcl in tclsh."""

import os
import subprocess
import tempfile


def read_settings(path, names):
    """Source the settings with the tool commands stubbed, and list each value's elements by name."""
    script = (
        "proc set_thread_count {args} {}\n"
        f"source {{{path}}}\n"
        f"foreach name {{{' '.join(names)}}} {{\n"
        "  if {![info exists $name]} { continue }\n"
        "  foreach element [set $name] { puts \"$name\\t$element\" }\n"
        "}\n"
    )
    with tempfile.TemporaryDirectory() as build:
        env = dict(os.environ, BUILD_DIR=build)
        env.setdefault("FLOW_HOME", "/nonexistent")
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env)
    if result.returncode != 0:
        raise SystemExit(f"FAIL settings: tclsh could not read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, element = line.partition("\t")
        values.setdefault(name, []).append(element)
    missing = [name for name in names if name not in values]
    if missing:
        raise SystemExit(f"FAIL settings: {', '.join(missing)} not set in {path}")
    return values


def spare_pattern(path):
    return read_settings(path, ["spare_pattern"])["spare_pattern"][0]
