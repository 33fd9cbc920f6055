# ----------------------------------------------------------------------------
# pins.tcl    Partition pins on the south edge, by group
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/acl_part/grid.tcl
source $::env(FLOW_DIR)/common/pin_rows.tcl

# Hooks are sourced inside a procedure, so the width is kept global
set ::die_width [expr {[[[ord::get_db_block] getDieArea] dx] / 1000.0}]
proc span {from to} {
    return [list [expr {$from * $::die_width}] [expr {$to * $::die_width}]]
}

# Requests, west half
set requests [concat [ports_of req_valid] [ports_of req_slot*] \
                     [ports_of req_start*] [ports_of req_count*]]
place_row $requests {*}[span 0.02 0.32] south

# Configuration, either side of the centre
set configuration [concat [ports_of cfg_valid] [ports_of cfg_field*] \
                          [ports_of cfg_addr*] [ports_of cfg_data*]]
place_row [lrange $configuration 0 43]   {*}[span 0.32 0.47] south
place_row [lrange $configuration 44 end] {*}[span 0.53 0.68] south

# Clock at the centre, reset and scan beside it
place_row [concat [ports_of rst_n] [ports_of scan_en] [ports_of test_mode] \
                  [ports_of scan_in*]] {*}[span 0.470 0.495] south
place_row [ports_of clk]       {*}[span 0.497 0.503] south
place_row [ports_of scan_out*] {*}[span 0.505 0.525] south

# Responses, east half
set responses [concat [ports_of rsp_valid] [ports_of rsp_slot*] \
                      [ports_of rsp_hit] [ports_of rsp_rule*]]
place_row $responses {*}[span 0.70 0.95] south
