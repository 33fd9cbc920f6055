# ----------------------------------------------------------------------------
# pins.tcl    Top pins by edge and group
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/acl_top/grid.tcl
source $::env(FLOW_DIR)/common/pin_rows.tcl

set core    [[ord::get_db_block] getCoreArea]
set left    [expr {[$core xMin] / 1000.0}]
set bottom  [expr {[$core yMin] / 1000.0}]
set part    [[ord::get_db] findMaster acl_part]
set part_width  [expr {[$part getWidth] / 1000.0}]
set part_height [expr {[$part getHeight] / 1000.0}]
set spine_middle [expr {$bottom + $part_height + $::env(SPINE) / 2}]
set channel_west [expr {$left + $::env(WEST_COLUMN) + $part_width}]
set channel_east [expr {$channel_west + $::env(PART_CHANNEL)}]

# West: keys in, credits out, beside the ingress FIFO
place_row [concat [ports_of key_valid] [ports_of key_data*] [ports_of key_credit]] \
    [expr {$spine_middle - 20}] [expr {$spine_middle + 20}] west

# East: results, beside the action memory's output registers
place_row [concat [ports_of res_valid] [ports_of res_data*]] \
    [expr {$spine_middle - 25}] [expr {$spine_middle + 25}] east

# North: the register ring, above the channel between u_part0 and u_part1
place_row [concat [ports_of ring_in_frame] [ports_of ring_in_data*]] \
    [expr {$channel_west + 1.0}] [expr {$channel_west + 5.8}] north
place_row [concat [ports_of ring_out_frame] [ports_of ring_out_data*]] \
    [expr {$channel_east - 5.8}] [expr {$channel_east - 1.0}] north

# South: clocks, resets and scan, below the channel between u_part2 and
# u_part3, with the core clock in the middle
set middle [expr {($channel_west + $channel_east) / 2}]
place_row [ports_of scan_in*] [expr {$channel_west + 0.5}] [expr {$middle - 1.6}] south
place_row [concat [ports_of rst_n] [ports_of scan_en] [ports_of ring_clk]] \
    [expr {$middle - 1.5}] [expr {$middle - 0.3}] south
place_row [ports_of clk] [expr {$middle - 0.2}] [expr {$middle + 0.2}] south
place_row [concat [ports_of ring_rst_n] [ports_of test_mode]] \
    [expr {$middle + 0.3}] [expr {$middle + 1.5}] south
place_row [ports_of scan_out*] [expr {$middle + 1.6}] [expr {$channel_east - 0.5}] south
