# PLACEMENT BY DESIGN UNIT
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]

# Display
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Units and highlight groups
# The colour names are those of the GUI's highlight groups 0 to 7. The GUI draws no legend, so the
# table is printed to the log.
set units {
  intake        0 green        {{-name u_intake/*}}
  cluster_store 1 yellow       {{-name u_cluster_store/*}}
  scheduler     2 cyan         {{-name u_scheduler/*}}
  tiles         6 dark_magenta {{-name g_tile*.u_tile -filter Master=vtx_tile}}
  result_path   4 red          {{-name u_record_fifo/*} {-name u_result_packer/*} {-name u_result_store/*}}
  combiner      3 magenta      {{-name u_combiner/*}}
  clock_trunk   7 blue         {{-name clock_trunk_*} {-name clock_tile*}}
}

# Highlight and count
foreach {unit group colour queries} $units {
  set count 0
  foreach query $queries {
    set matched [select -type Inst {*}$query -highlight $group]
    if { $matched == 0 } {
      error "unit $unit: no instance matches $query"
    }
    incr count $matched
  }
  puts [format "unit %-14s group %d  %-13s %6d instances" $unit $group $colour $count]
}
gui::clear_selections

save_image -area [list 0 0 $width $height] -width 2000 $::env(IMAGE_PREFIX)_units.png
