// ----------------------------------------------------------------------------
// acl_top.sv    SWANSEA-ACL lookup engine top level
// ----------------------------------------------------------------------------

module acl_top
    import acl_pkg::*;
(
    input  logic        key_valid,
    input  logic [47:0] key_data,
    output logic        key_credit,
    output logic        res_valid,
    output logic [66:0] res_data,
    input  logic [15:0] ring_in_data,
    input  logic        ring_in_frame,
    output logic [15:0] ring_out_data,
    output logic        ring_out_frame,
    input  logic        clk,
    input  logic        ring_clk,
    input  logic        rst_n,
    input  logic        ring_rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [19:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [19:0] scan_out
);

    // Resets
    logic                  core_reset_n;
    logic                  ring_reset_n;
    logic [PARTITIONS-1:0] part_rst_n;

    acl_reset_sync u_core_reset_sync (
        .clk         (clk),
        .rst_n_async (rst_n),
        .test_mode   (test_mode),
        .rst_n_sync  (core_reset_n)
    );

    acl_reset_sync u_ring_reset_sync (
        .clk         (ring_clk),
        .rst_n_async (ring_rst_n),
        .test_mode   (test_mode),
        .rst_n_sync  (ring_reset_n)
    );

    // One reset register per partition, placed at its pins
    always_ff @(posedge clk) begin
        part_rst_n <= {PARTITIONS{core_reset_n}};
    end

    // Ingress
    logic        pop;
    logic        head_valid;
    logic [47:0] head_key;
    logic        key_accepted;
    logic        key_dropped;

    acl_ingress u_ingress (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .key_valid    (key_valid),
        .key_data     (key_data),
        .key_credit   (key_credit),
        .pop          (pop),
        .head_valid   (head_valid),
        .head_key     (head_key),
        .key_accepted (key_accepted),
        .key_dropped  (key_dropped)
    );

    // Descriptors
    logic                    descriptor_write;
    logic                    allocate_valid;
    logic [10:0]             target_address;
    logic [63:0]             target_data;
    logic [FIELDS-1:0]       descriptor_enable;
    logic [FIELDS-1:0]       descriptor_write_enable;
    logic [FIELDS-1:0][7:0]  descriptor_address;
    logic [31:0]             descriptor_write_data;
    logic [FIELDS-1:0][31:0] descriptor_read_data;
    logic [FIELDS-1:0][8:0]  start;
    logic [FIELDS-1:0][9:0]  count;

    acl_descriptor u_descriptor (
        .clk               (clk),
        .scan_en           (scan_en),
        .pop               (pop),
        .labels            (head_key[47:16]),
        .read_valid        (allocate_valid),
        .write_valid       (descriptor_write),
        .write_address     (target_address[9:0]),
        .write_data        (target_data[31:0]),
        .memory_enable     (descriptor_enable),
        .memory_write      (descriptor_write_enable),
        .memory_address    (descriptor_address),
        .memory_write_data (descriptor_write_data),
        .memory_read_data  (descriptor_read_data),
        .start             (start),
        .count             (count)
    );

    acl_sram_256x32 u_desc0 (
        .clk          (clk),
        .enable       (descriptor_enable[0]),
        .write_enable (descriptor_write_enable[0]),
        .address      (descriptor_address[0]),
        .write_data   (descriptor_write_data),
        .read_data    (descriptor_read_data[0])
    );

    acl_sram_256x32 u_desc1 (
        .clk          (clk),
        .enable       (descriptor_enable[1]),
        .write_enable (descriptor_write_enable[1]),
        .address      (descriptor_address[1]),
        .write_data   (descriptor_write_data),
        .read_data    (descriptor_read_data[1])
    );

    acl_sram_256x32 u_desc2 (
        .clk          (clk),
        .enable       (descriptor_enable[2]),
        .write_enable (descriptor_write_enable[2]),
        .address      (descriptor_address[2]),
        .write_data   (descriptor_write_data),
        .read_data    (descriptor_read_data[2])
    );

    acl_sram_256x32 u_desc3 (
        .clk          (clk),
        .enable       (descriptor_enable[3]),
        .write_enable (descriptor_write_enable[3]),
        .address      (descriptor_address[3]),
        .write_data   (descriptor_write_data),
        .read_data    (descriptor_read_data[3])
    );

    // Dispatch
    logic                                  dispatch_stall;
    logic [SLOT_WIDTH-1:0]                 allocate_slot;
    logic [15:0]                           allocate_tag;
    logic [PARTITIONS-1:0]                 response_valid;
    logic                                  retired;
    logic [PARTITIONS-1:0]                 req_valid;
    logic [SLOT_WIDTH-1:0]                 req_slot;
    logic [FIELDS*9-1:0]                   req_start;
    logic [FIELDS*10-1:0]                  req_count;

    acl_dispatch u_dispatch (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .head_valid       (head_valid),
        .head_tag         (head_key[15:0]),
        .descriptor_write (descriptor_write),
        .response_valid   (response_valid),
        .retired          (retired),
        .start            (start),
        .count            (count),
        .pop              (pop),
        .dispatch_stall   (dispatch_stall),
        .allocate_valid   (allocate_valid),
        .allocate_slot    (allocate_slot),
        .allocate_tag     (allocate_tag),
        .req_valid        (req_valid),
        .req_slot         (req_slot),
        .req_start        (req_start),
        .req_count        (req_count)
    );

    // Partitions
    logic                                  cfg_valid;
    logic [PARTITIONS-1:0]                 rsp_valid;
    logic [PARTITIONS-1:0][SLOT_WIDTH-1:0] rsp_slot;
    logic [PARTITIONS-1:0]                 rsp_hit;
    logic [PARTITIONS-1:0][RULE_WIDTH-1:0] rsp_rule;

    acl_part u_part0 (
        .clk       (clk),
        .rst_n     (part_rst_n[0]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[7:4]),
        .scan_out  (scan_out[7:4]),
        .req_valid (req_valid[0]),
        .req_slot  (req_slot),
        .req_start (req_start),
        .req_count (req_count),
        .rsp_valid (rsp_valid[0]),
        .rsp_slot  (rsp_slot[0]),
        .rsp_hit   (rsp_hit[0]),
        .rsp_rule  (rsp_rule[0]),
        .cfg_valid (cfg_valid),
        .cfg_field (target_address[10:9]),
        .cfg_addr  (target_address[8:0]),
        .cfg_data  (target_data)
    );

    acl_part u_part1 (
        .clk       (clk),
        .rst_n     (part_rst_n[1]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[11:8]),
        .scan_out  (scan_out[11:8]),
        .req_valid (req_valid[1]),
        .req_slot  (req_slot),
        .req_start (req_start),
        .req_count (req_count),
        .rsp_valid (rsp_valid[1]),
        .rsp_slot  (rsp_slot[1]),
        .rsp_hit   (rsp_hit[1]),
        .rsp_rule  (rsp_rule[1]),
        .cfg_valid (cfg_valid),
        .cfg_field (target_address[10:9]),
        .cfg_addr  (target_address[8:0]),
        .cfg_data  (target_data)
    );

    acl_part u_part2 (
        .clk       (clk),
        .rst_n     (part_rst_n[2]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[15:12]),
        .scan_out  (scan_out[15:12]),
        .req_valid (req_valid[2]),
        .req_slot  (req_slot),
        .req_start (req_start),
        .req_count (req_count),
        .rsp_valid (rsp_valid[2]),
        .rsp_slot  (rsp_slot[2]),
        .rsp_hit   (rsp_hit[2]),
        .rsp_rule  (rsp_rule[2]),
        .cfg_valid (cfg_valid),
        .cfg_field (target_address[10:9]),
        .cfg_addr  (target_address[8:0]),
        .cfg_data  (target_data)
    );

    acl_part u_part3 (
        .clk       (clk),
        .rst_n     (part_rst_n[3]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[19:16]),
        .scan_out  (scan_out[19:16]),
        .req_valid (req_valid[3]),
        .req_slot  (req_slot),
        .req_start (req_start),
        .req_count (req_count),
        .rsp_valid (rsp_valid[3]),
        .rsp_slot  (rsp_slot[3]),
        .rsp_hit   (rsp_hit[3]),
        .rsp_rule  (rsp_rule[3]),
        .cfg_valid (cfg_valid),
        .cfg_field (target_address[10:9]),
        .cfg_addr  (target_address[8:0]),
        .cfg_data  (target_data)
    );

    // The top's own chains are stitched in the flow
    assign scan_out[3:0] = '0;

    // Reorder buffer
    logic                  action_write;
    logic                  retire_valid;
    logic                  retire_hit;
    logic [RULE_WIDTH-1:0] retire_rule;
    logic [15:0]           retire_tag;

    acl_reorder u_reorder (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .allocate_valid (allocate_valid),
        .allocate_slot  (allocate_slot),
        .allocate_tag   (allocate_tag),
        .rsp_valid      (rsp_valid),
        .rsp_slot       (rsp_slot),
        .rsp_hit        (rsp_hit),
        .rsp_rule       (rsp_rule),
        .action_write   (action_write),
        .response_valid (response_valid),
        .retire_valid   (retire_valid),
        .retire_hit     (retire_hit),
        .retire_rule    (retire_rule),
        .retire_tag     (retire_tag)
    );

    // Actions and result port
    logic                    action_enable;
    logic                    action_write_enable;
    logic [RULE_WIDTH-1:0]   action_address;
    logic [ACTION_WIDTH-1:0] action_write_data;
    logic [ACTION_WIDTH-1:0] action_read_data;
    logic                    result_hit;
    logic                    result_miss;

    acl_result u_result (
        .clk               (clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .retire_valid      (retire_valid),
        .retire_hit        (retire_hit),
        .retire_rule       (retire_rule),
        .retire_tag        (retire_tag),
        .write_valid       (action_write),
        .write_rule        (target_address),
        .write_data        (target_data[ACTION_WIDTH-1:0]),
        .memory_enable     (action_enable),
        .memory_write      (action_write_enable),
        .memory_address    (action_address),
        .memory_write_data (action_write_data),
        .memory_read_data  (action_read_data),
        .retired           (retired),
        .result_hit        (result_hit),
        .result_miss       (result_miss),
        .res_valid         (res_valid),
        .res_data          (res_data)
    );

    acl_sram_2048x39 u_action (
        .clk          (clk),
        .enable       (action_enable),
        .write_enable (action_write_enable),
        .address      (action_address),
        .write_data   (action_write_data),
        .read_data    (action_read_data)
    );

    // Register ring
    logic                   write_request;
    logic [1:0]             write_command;
    logic [10:0]            write_address;
    logic [63:0]            write_data;
    logic                   write_ack;
    logic                   status_request;
    logic                   status_ack;
    logic [COUNTERS*32-1:0] snapshot;

    acl_ring u_ring (
        .ring_clk       (ring_clk),
        .rst_n          (ring_reset_n),
        .scan_en        (scan_en),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .write_request  (write_request),
        .write_command  (write_command),
        .write_address  (write_address),
        .write_data     (write_data),
        .write_ack      (write_ack),
        .status_request (status_request),
        .status_ack     (status_ack),
        .snapshot       (snapshot)
    );

    // Ring writes and status on the core clock
    logic write_done;

    acl_config u_config (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .write_request    (write_request),
        .write_command    (write_command),
        .write_address    (write_address),
        .write_data       (write_data),
        .write_ack        (write_ack),
        .descriptor_write (descriptor_write),
        .action_write     (action_write),
        .write_done       (write_done),
        .target_address   (target_address),
        .target_data      (target_data),
        .cfg_valid        (cfg_valid)
    );

    acl_status u_status (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .key_accepted   (key_accepted),
        .key_dropped    (key_dropped),
        .result_hit     (result_hit),
        .result_miss    (result_miss),
        .write_done     (write_done),
        .dispatch_stall (dispatch_stall),
        .status_request (status_request),
        .status_ack     (status_ack),
        .snapshot       (snapshot)
    );

endmodule
