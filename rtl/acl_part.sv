// ----------------------------------------------------------------------------
// acl_part.sv    Lookup partition with its own code tables
// ----------------------------------------------------------------------------

module acl_part
    import acl_part_pkg::*;
#(
    parameter int CONTEXTS = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out,

    input  logic        req_valid,
    input  logic [5:0]  req_slot,
    input  logic [35:0] req_start,
    input  logic [39:0] req_count,

    output logic        rsp_valid,
    output logic [5:0]  rsp_slot,
    output logic        rsp_hit,
    output logic [10:0] rsp_rule,

    input  logic        cfg_valid,
    input  logic [1:0]  cfg_field,
    input  logic [8:0]  cfg_addr,
    input  logic [63:0] cfg_data
);

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    logic                               request_valid;
    logic [SLOT_WIDTH-1:0]              request_slot;
    logic [FIELDS-1:0][ADDR_WIDTH-1:0]  request_start;
    logic [FIELDS-1:0][COUNT_WIDTH-1:0] request_count;
    logic                               write_valid;
    logic [1:0]                         write_field;
    logic [ADDR_WIDTH-1:0]              write_address;
    logic [CODE_WIDTH-1:0]              write_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            write_valid   <= 1'b0;
        end else begin
            request_valid <= req_valid;
            write_valid   <= cfg_valid;
        end
    end

    always_ff @(posedge clk) begin
        request_slot  <= req_slot;
        request_start <= req_start;
        request_count <= req_count;
        write_field   <= cfg_field;
        write_address <= cfg_addr;
        write_data    <= cfg_data;
    end

    // Scan chains are stitched by the flow
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Request queue
    // ------------------------------------------------------------------------

    logic                               head_valid;
    logic [SLOT_WIDTH-1:0]              head_slot;
    logic [FIELDS-1:0][ADDR_WIDTH-1:0]  head_start;
    logic [FIELDS-1:0][COUNT_WIDTH-1:0] head_count;
    logic                               head_empty;
    logic                               head_take;

    acl_part_queue u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .in_valid   (request_valid),
        .in_slot    (request_slot),
        .in_start   (request_start),
        .in_count   (request_count),
        .take       (head_take),
        .head_valid (head_valid),
        .head_slot  (head_slot),
        .head_start (head_start),
        .head_count (head_count),
        .head_empty (head_empty)
    );

    // ------------------------------------------------------------------------
    // Contexts and issue (S0)
    // ------------------------------------------------------------------------

    logic                               issue_valid;
    logic [CONTEXTS-1:0]                issue_context;
    logic                               issue_empty;
    logic [FIELDS-1:0][ADDR_WIDTH-1:0]  issue_address;
    logic                               read_valid;
    logic [CONTEXTS-1:0]                read_context;
    logic                               read_empty;
    logic                               decode_valid;
    logic [CONTEXTS-1:0]                decode_context;
    logic                               decode_empty;
    logic                               decode_capture;
    logic                               merge_valid;
    logic [CONTEXTS-1:0]                merge_context;
    logic                               merge_empty;
    logic                               merge_stop;
    logic [FIELDS-1:0]                  merge_advance;
    logic [SLOT_WIDTH-1:0]              merge_slot;
    logic [FIELDS-1:0]                  merge_last;

    // A configuration write registered at edge n owns the memories in the
    // next cycle, so they capture it at edge n + 1 and no context issues in
    // that cycle. The top relies on this fixed latency to acknowledge ring
    // writes.
    acl_part_contexts #(
        .CONTEXTS (CONTEXTS)
    ) u_contexts (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .head_valid     (head_valid),
        .head_slot      (head_slot),
        .head_start     (head_start),
        .head_count     (head_count),
        .head_empty     (head_empty),
        .head_take      (head_take),
        .issue_blocked  (write_valid),
        .issue_valid    (issue_valid),
        .issue_context  (issue_context),
        .issue_empty    (issue_empty),
        .issue_address  (issue_address),
        .decode_valid   (decode_valid),
        .decode_context (decode_context),
        .merge_valid    (merge_valid),
        .merge_context  (merge_context),
        .merge_empty    (merge_empty),
        .merge_stop     (merge_stop),
        .merge_advance  (merge_advance),
        .merge_slot     (merge_slot),
        .merge_last     (merge_last)
    );

    // Stage control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid   <= 1'b0;
            decode_valid <= 1'b0;
            merge_valid  <= 1'b0;
        end else begin
            read_valid   <= issue_valid;
            decode_valid <= read_valid;
            merge_valid  <= decode_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_context   <= issue_context;
        read_empty     <= issue_empty;
        decode_context <= read_context;
        decode_empty   <= read_empty;
        merge_context  <= decode_context;
        merge_empty    <= decode_empty;
    end

    // ------------------------------------------------------------------------
    // Code memories (S0 address, S1 read)
    // ------------------------------------------------------------------------

    logic                              bank_read;
    logic                              bank_capture;
    logic [FIELDS-1:0]                 bank_write;
    logic [FIELDS-1:0][CODE_WIDTH-1:0] word;
    logic [FIELDS-1:0][CODE_WIDTH-1:0] code;

    // Empty lookups read nothing, and their stale codes are never used
    assign bank_read    = issue_valid & !issue_empty;
    assign bank_capture = read_valid & !read_empty;

    for (genvar f = 0; f < FIELDS; f++) begin : g_write
        assign bank_write[f] = write_valid & (write_field == 2'(f));
    end

    acl_part_code_bank u_bank_f0 (
        .clk           (clk),
        .scan_en       (scan_en),
        .read          (bank_read),
        .read_address  (issue_address[0]),
        .write         (bank_write[0]),
        .write_address (write_address),
        .write_data    (write_data),
        .capture       (bank_capture),
        .word          (word[0]),
        .code          (code[0])
    );

    acl_part_code_bank u_bank_f1 (
        .clk           (clk),
        .scan_en       (scan_en),
        .read          (bank_read),
        .read_address  (issue_address[1]),
        .write         (bank_write[1]),
        .write_address (write_address),
        .write_data    (write_data),
        .capture       (bank_capture),
        .word          (word[1]),
        .code          (code[1])
    );

    acl_part_code_bank u_bank_f2 (
        .clk           (clk),
        .scan_en       (scan_en),
        .read          (bank_read),
        .read_address  (issue_address[2]),
        .write         (bank_write[2]),
        .write_address (write_address),
        .write_data    (write_data),
        .capture       (bank_capture),
        .word          (word[2]),
        .code          (code[2])
    );

    acl_part_code_bank u_bank_f3 (
        .clk           (clk),
        .scan_en       (scan_en),
        .read          (bank_read),
        .read_address  (issue_address[3]),
        .write         (bank_write[3]),
        .write_address (write_address),
        .write_data    (write_data),
        .capture       (bank_capture),
        .word          (word[3]),
        .code          (code[3])
    );

    logic [FIELDS-1:0]                  first_sparse;
    logic [INDICES-1:0]                 selected_valid;
    logic [INDICES-1:0][RULE_WIDTH-1:0] selected_index;

    acl_part_sparse_select u_sparse_select (
        .clk          (clk),
        .scan_en      (scan_en),
        .capture      (bank_capture),
        .word         (word),
        .first_sparse (first_sparse),
        .index_valid  (selected_valid),
        .index        (selected_index)
    );

    // ------------------------------------------------------------------------
    // Decode (S2)
    // ------------------------------------------------------------------------

    logic [FIELDS-1:0][RULE_WIDTH-1:0]  bound_low;
    logic [FIELDS-1:0][RULE_WIDTH-1:0]  bound_high;
    logic [FIELDS-1:0][31:0]            mask;
    logic                               malformed;
    logic                               any_literal;
    logic [5:0]                         literal_group;
    logic                               any_sparse;
    logic [INDICES-1:0]                 pass;
    logic [INDICES-1:0][RULE_WIDTH-1:0] sparse_index;

    assign decode_capture = decode_valid & !decode_empty;

    acl_part_decode u_decode (
        .clk            (clk),
        .scan_en        (scan_en),
        .enable         (decode_capture),
        .code           (code),
        .first_sparse   (first_sparse),
        .selected_valid (selected_valid),
        .selected_index (selected_index),
        .low            (bound_low),
        .high           (bound_high),
        .mask           (mask),
        .malformed      (malformed),
        .any_literal    (any_literal),
        .literal_group  (literal_group),
        .any_sparse     (any_sparse),
        .pass           (pass),
        .sparse_index   (sparse_index)
    );

    // ------------------------------------------------------------------------
    // Merge (S3)
    // ------------------------------------------------------------------------

    logic                  result_valid;
    logic [SLOT_WIDTH-1:0] result_slot;
    logic                  result_hit;
    logic [RULE_WIDTH-1:0] result_rule;

    acl_part_merge u_merge (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .valid         (merge_valid),
        .empty         (merge_empty),
        .low           (bound_low),
        .high          (bound_high),
        .mask          (mask),
        .malformed     (malformed),
        .any_literal   (any_literal),
        .literal_group (literal_group),
        .any_sparse    (any_sparse),
        .pass          (pass),
        .sparse_index  (sparse_index),
        .last          (merge_last),
        .slot          (merge_slot),
        .stop          (merge_stop),
        .advance       (merge_advance),
        .result_valid  (result_valid),
        .result_slot   (result_slot),
        .result_hit    (result_hit),
        .result_rule   (result_rule)
    );

    // ------------------------------------------------------------------------
    // Response registers
    // ------------------------------------------------------------------------

    logic clk_response;

    always_ff @(posedge clk) begin
        if (!rst_n)
            rsp_valid <= 1'b0;
        else
            rsp_valid <= result_valid;
    end

    acl_clock_gate u_gate_response (
        .clk         (clk),
        .enable      (result_valid),
        .test_enable (scan_en),
        .clk_gated   (clk_response)
    );

    always_ff @(posedge clk_response) begin
        rsp_slot <= result_slot;
        rsp_hit  <= result_hit;
        rsp_rule <= result_rule;
    end

endmodule
