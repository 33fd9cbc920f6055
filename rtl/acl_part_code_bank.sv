// ----------------------------------------------------------------------------
// acl_part_code_bank.sv    Code memories and code register of one field
// ----------------------------------------------------------------------------

module acl_part_code_bank
    import acl_part_pkg::*;
(
    input  logic                  clk,
    input  logic                  scan_en,
    input  logic                  read,
    input  logic [ADDR_WIDTH-1:0] read_address,
    input  logic                  write,
    input  logic [ADDR_WIDTH-1:0] write_address,
    input  logic [CODE_WIDTH-1:0] write_data,
    input  logic                  capture,
    output logic [CODE_WIDTH-1:0] word,
    output logic [CODE_WIDTH-1:0] code
);

    logic                  read_low;
    logic                  read_high;
    logic                  write_low;
    logic                  write_high;
    logic [7:0]            address;
    logic [CODE_WIDTH-1:0] data_low;
    logic [CODE_WIDTH-1:0] data_high;
    logic                  high_selected;
    logic                  clk_code;

    // Half select
    assign read_low   = read & !read_address[8];
    assign read_high  = read & read_address[8];
    assign write_low  = write & !write_address[8];
    assign write_high = write & write_address[8];

    // A write takes the cycle alone, because no context issues with it
    assign address = write ? write_address[7:0] : read_address[7:0];

    // Memories
    acl_sram_256x64 u_codes_lo (
        .clk          (clk),
        .enable       (read_low | write_low),
        .write_enable (write_low),
        .address      (address),
        .write_data   (write_data),
        .read_data    (data_low)
    );

    acl_sram_256x64 u_codes_hi (
        .clk          (clk),
        .enable       (read_high | write_high),
        .write_enable (write_high),
        .address      (address),
        .write_data   (write_data),
        .read_data    (data_high)
    );

    // Code register
    always_ff @(posedge clk) begin
        high_selected <= read_address[8];
    end

    assign word = high_selected ? data_high : data_low;

    acl_clock_gate u_gate_code (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .clk_gated   (clk_code)
    );

    always_ff @(posedge clk_code) begin
        code <= word;
    end

endmodule
