set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [file normalize $::env(BUILD_DIR)]
set stage 4_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}

set macros {fakeram_256x64 fakeram7_64x256}
if {[info exists ::env(FLOW_FLOORPLAN)] && $::env(FLOW_FLOORPLAN) eq "wide"} {
  lappend macros fakeram_256x128
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
               [lmap macro $macros {string cat $platform_dir/lef/ $macro .lef}]] {
  read_lef $lef
}
read_def $build_dir/$stage.def

# cells, macros, fences and pins; supply and signal wiring would hide them at this size
set options {
  {Nets/* false} {Layers/* false} {Layers/M4 true} {Instances/Physical/* false} {Misc/Regions true}
}
# a routed stage shows its signal and clock wiring instead, over the macros
if {[info exists ::env(ROUTED)]} {
  set options {
    {Nets/* false} {Nets/Signal true} {Nets/Clock true} {Layers/* false} {Layers/M2 true} {Layers/M3 true}
    {Layers/M4 true} {Layers/M5 true} {Layers/M6 true} {Layers/M7 true} {Instances/StdCells/* false}
    {Instances/Physical/* false}
  }
}
# the spare islands alone among the macros and fences: every other standard cell is taken out of this
# session's copy, which is never written back
if {[info exists ::env(SPARES)]} {
  source [file dirname [info script]]/settings.tcl
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock] && ![string match $spare_pattern [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}
# the cells that a file names alone among the macros, as for the spares
if {[info exists ::env(KEEP_CELLS)]} {
  set file [open $::env(KEEP_CELLS)]
  set kept [dict create]
  foreach name [split [string trim [read $file]] \n] {
    dict set kept $name 1
  }
  close $file
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock] && ![dict exists $kept [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}
set display {}
foreach option $options {
  lappend display -display_option $option
}
set image $build_dir/$stage.png
if {[info exists ::env(IMAGE)]} {
  set image $::env(IMAGE)
}
save_image -width 1200 {*}$display $image
