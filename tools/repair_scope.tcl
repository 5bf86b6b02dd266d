# Options of the place-and-route tool's setup repair (laypnr's repair_timing), by the scope
# that flow/settings.tcl names for each level in repair(setup_scope). flow/common.tcl
# sources this file, so that the flow scripts themselves hold OpenROAD's commands alone.
#
#   few     -few_cells: only cells on failing paths change, a few at a time and each timed.
#           Without it the repair sizes every cell of the design for slack and area as soon
#           as one endpoint fails, most of them on paths that met.
#   sized   -sequence {size buffer remap swap}: sizing, buffering, rebuilding and pin
#           swaps, without the buffer removal and the cell moves of the full repair.
#   full    every move of the repair.
proc setup_repair_options {scope} {
  switch -- $scope {
    few { return {-few_cells} }
    sized { return {-sequence {size buffer remap swap}} }
    full { return {} }
    default { error "unknown setup repair scope '$scope'" }
  }
}
