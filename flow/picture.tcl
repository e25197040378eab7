set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef] \
                    [glob $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef $platform/lef/fakeram_256x64.lef]] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# supply straps would hide the cells
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# units in the highlight colours 0 to 7
set units {u_pool* g_lane*u_frame* g_lane*u_chain* u_landing* u_intake* u_reply* u_dispatch* u_track*}
set group 0
foreach pattern $units {
  select -type Inst -name $pattern -highlight $group
  incr group
}
gui::clear_selections

# offscreen, save_image draws only an area given in full
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution [expr {[ord::dbu_to_microns [$die dx]] / 1600.0}] $::env(PICTURE)
