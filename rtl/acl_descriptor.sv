// ----------------------------------------------------------------------------
// acl_descriptor.sv    Descriptor memory ports and read registers
// ----------------------------------------------------------------------------

module acl_descriptor
    import acl_pkg::*;
(
    input  logic                    clk,
    input  logic                    scan_en,
    input  logic                    pop,
    input  logic [31:0]             labels,
    input  logic                    read_valid,
    input  logic                    write_valid,
    input  logic [9:0]              write_address,
    input  logic [31:0]             write_data,
    output logic [FIELDS-1:0]       memory_enable,
    output logic [FIELDS-1:0]       memory_write,
    output logic [FIELDS-1:0][7:0]  memory_address,
    output logic [31:0]             memory_write_data,
    input  logic [FIELDS-1:0][31:0] memory_read_data,
    output logic [FIELDS-1:0][8:0]  start,
    output logic [FIELDS-1:0][9:0]  count
);

    logic [1:0]             write_field;
    logic [7:0]             write_label;
    logic [FIELDS-1:0][8:0] read_start;
    logic [FIELDS-1:0][9:0] read_count;
    logic                   read_clk;

    assign write_field       = write_address[9:8];
    assign write_label       = write_address[7:0];
    assign memory_write_data = write_data;

    // Memory ports
    // A ring write holds off every pop for its cycle, so the write owns
    // the address of its field's memory.
    for (genvar field = 0; field < FIELDS; field++) begin : g_field
        logic selected;

        assign selected              = write_valid && write_field == 2'(field);
        assign memory_enable[field]  = pop | selected;
        assign memory_write[field]   = selected;
        assign memory_address[field] = selected ? write_label : labels[31 - 8*field -: 8];
        assign read_start[field]     = memory_read_data[field][8:0];
        assign read_count[field]     = memory_read_data[field][18:9];
    end

    // Descriptors read by the last pop
    acl_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .clk_gated   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        start <= read_start;
        count <= read_count;
    end

endmodule
