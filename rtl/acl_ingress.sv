// ----------------------------------------------------------------------------
// acl_ingress.sv    Key port, ingress FIFO and credit return
// ----------------------------------------------------------------------------

module acl_ingress
    import acl_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        key_valid,
    input  logic [47:0] key_data,
    output logic        key_credit,
    input  logic        pop,
    output logic        head_valid,
    output logic [47:0] head_key,
    output logic        key_accepted,
    output logic        key_dropped
);

    // The head of the queue sits in its own register, in front of the
    // storage, so that the descriptor addresses come from flops.
    localparam int STORED     = INGRESS_DEPTH - 1;
    localparam int FILL_WIDTH = $clog2(STORED + 1);

    logic                     port_valid;
    logic [47:0]              port_key;
    logic                     held_valid;
    logic [47:0]              held_key;
    logic [STORED-1:0]        read_select;
    logic [STORED-1:0]        write_select;
    logic [FILL_WIDTH-1:0]    fill;
    logic [47:0]              stored_head;
    logic                     empty;
    logic                     full;
    logic                     reload;
    logic                     bypass;
    logic                     take_stored;
    logic                     take_port;
    logic                     push;
    logic [47:0]              stored [STORED];
    logic [1:0]               startup;
    logic [4:0]               owed;
    logic                     credit_next;

    // Key port
    always_ff @(posedge clk) begin
        if (!rst_n)
            port_valid <= 1'b0;
        else
            port_valid <= key_valid;
    end

    always_ff @(posedge clk) begin
        port_key <= key_data;
    end

    // Queue order is the held key, then the stored keys, then the port.
    // A key in storage implies a held key.
    assign head_valid  = held_valid | port_valid;
    assign head_key    = held_valid ? held_key : port_key;
    assign empty       = (fill == '0);
    assign full        = (fill == FILL_WIDTH'(STORED));
    assign reload      = pop | ~held_valid;
    assign bypass      = pop & ~held_valid;
    assign take_stored = held_valid & pop & ~empty;
    assign take_port   = port_valid & ~bypass & reload & empty;
    assign push        = port_valid & held_valid & ~take_port & (~full | take_stored);

    always_ff @(posedge clk) begin
        if (!rst_n)
            held_valid <= 1'b0;
        else if (reload)
            held_valid <= take_stored | take_port;
    end

    always_ff @(posedge clk) begin
        if (take_stored)
            held_key <= stored_head;
        else if (take_port)
            held_key <= port_key;
    end

    // Storage pointers, one-hot
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_select  <= STORED'(1);
            write_select <= STORED'(1);
            fill         <= '0;
        end else begin
            if (take_stored)
                read_select <= {read_select[STORED-2:0], read_select[STORED-1]};
            if (push)
                write_select <= {write_select[STORED-2:0], write_select[STORED-1]};
            fill <= fill + push - take_stored;
        end
    end

    always_comb begin
        stored_head = '0;
        for (int entry = 0; entry < STORED; entry++)
            stored_head = stored_head | ({48{read_select[entry]}} & stored[entry]);
    end

    // Storage
    for (genvar entry = 0; entry < STORED; entry++) begin : g_entry
        logic        entry_clk;
        logic [47:0] key;

        acl_clock_gate u_gate (
            .clk         (clk),
            .enable      (push & write_select[entry]),
            .test_enable (scan_en),
            .clk_gated   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            key <= port_key;
        end

        assign stored[entry] = key;
    end

    assign key_accepted = port_valid & (bypass | take_port | push);
    assign key_dropped  = port_valid & ~(bypass | take_port | push);

    // Credit return
    // The parser leaves reset with no credits. All 16 are returned from the
    // fourth cycle after reset, so a parser whose reset ends a few cycles
    // later loses none.
    assign credit_next = (startup == 2'd3) & (owed != '0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            startup    <= '0;
            owed       <= 5'(INGRESS_DEPTH);
            key_credit <= 1'b0;
        end else begin
            if (startup != 2'd3)
                startup <= startup + 1'b1;
            owed       <= owed + pop - credit_next;
            key_credit <= credit_next;
        end
    end

endmodule
