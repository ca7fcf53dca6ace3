source [file dirname [info script]]/common.tcl

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "final"}]
set view [expr {[info exists ::env(IMAGE_VIEW)] ? $::env(IMAGE_VIEW) : "layout"}]
if {$view ni {layout routing}} {
  error "image: IMAGE_VIEW is layout or routing, not $view"
}
set database $build/$stage.odb
if {![file exists $database]} {
  error "image: no database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# display
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# The layout view keeps only the pin layers and hides wires on them, so that cells stand as
# outlines, macros are filled by their M4 shapes and the ports keep their markers.
if {$view eq "layout"} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M4 M5 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Shape Types/Routing/*" visible false
}

# feedthrough register stages, one flop a bit in each; highlight groups 0 and 1 draw
# green and yellow
set feedthrough_bits 0
foreach bterm [$block getBTerms] {
  if {[string match ft_in_* [$bterm getName]]} {
    incr feedthrough_bits
  }
}
set first_stage {}
set second_stage {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {[string match {u_feedthrough.first_stage*} [$inst getName]]} {
    lappend first_stage [$inst getName]
  } elseif {[string match {ft_out_*} [$inst getName]]} {
    lappend second_stage [$inst getName]
  }
}
if {[llength $first_stage] != $feedthrough_bits || [llength $second_stage] != $feedthrough_bits} {
  error "image: expected $feedthrough_bits flops in each feedthrough stage, found [llength $first_stage] and [llength $second_stage]"
}
foreach name $first_stage {
  gui::highlight_inst $name 0
}
foreach name $second_stage {
  gui::highlight_inst $name 1
}

# macro names, in two lines so that they fit the member banks
set name_size 7
set line_height 2.2

proc label_macro {inst group item} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  add_label -position [list $x [expr {$y + $::line_height / 2}]] -anchor center -color black -size $::name_size $group
  add_label -position [list $x [expr {$y - $::line_height / 2}]] -anchor center -color black -size $::name_size $item
}

foreach inst [instances_of fakeram_256x128] way {0 1} {
  label_macro $inst cuckoo "way $way"
}
foreach inst [instances_of fakeram7_256x34] bank {0 1 2 3 4 5 6 7} {
  label_macro $inst member "bank $bank"
}
foreach inst [instances_of fakeram7_256x256] bank {0 1} {
  label_macro $inst payload "bank $bank"
}
label_macro [lindex [instances_of fakeram7_128x64] 0] WQE RAM

# legend in a band under the die
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set margin 4.0
set legend_height 8.0
set legend_y [expr {-$margin - $legend_height / 2}]
add_label -position [list 0 $legend_y] -anchor "left center" -color green -size 10 "feedthrough first stage"
add_label -position [list 45 $legend_y] -anchor "left center" -color yellow -size 10 "feedthrough second stage"
add_label -position [list 95 $legend_y] -anchor "left center" -color white -size 10 \
  "pins of s_axis, scan and core clock west, of m_axis, wqe_req and fabric clock east, ft_in north and ft_out south"

# picture
# Cells are drawn only at 0.25 um a pixel or finer.
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.2}]
set picture [file normalize $build/[expr {$view eq "layout" ? $stage : "${stage}_routing"}].png]
save_image -resolution $resolution \
  -area [list -$margin [expr {-$margin - $legend_height}] [expr {$die_width + $margin}] [expr {$die_height + $margin}]] \
  $picture

# Qt writes 32-bit colour, in which the texture of the cells takes about 1.4 MB at 0.2 um a
# pixel. Four levels a channel keep every hue of the picture apart, and a palette PNG of them
# takes about a tenth of that.
exec magick $picture -alpha off -dither None -posterize 4 PNG8:$picture
set size [file size $picture]
puts "image: $picture, [expr {$size / 1000}] kB at $resolution um a pixel"

# the layout picture stands in the README
if {$view eq "layout" && $size > 300000} {
  error "image: the layout picture takes [expr {$size / 1000}] kB, over the 300 kB limit"
}
