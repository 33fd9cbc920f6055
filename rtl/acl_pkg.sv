// ----------------------------------------------------------------------------
// acl_pkg.sv    Top-level sizes and ring command codes
// ----------------------------------------------------------------------------

package acl_pkg;

    // Sizes
    localparam int FIELDS        = 4;
    localparam int PARTITIONS    = 4;
    localparam int SLOTS         = 64;
    localparam int SLOT_WIDTH    = 6;
    localparam int RULE_WIDTH    = 11;
    localparam int ACTION_WIDTH  = 39;
    localparam int INGRESS_DEPTH = 16;
    localparam int COUNTERS      = 7;

    // Must equal the default of CONTEXTS in acl_part. Each partition takes
    // its contexts plus its four-entry request queue in credits.
    localparam int CONTEXTS      = 6;
    localparam int CREDITS       = CONTEXTS + 4;
    localparam int CREDIT_WIDTH  = $clog2(CREDITS + 1);

    // Ring commands
    localparam logic [1:0] COMMAND_DESCRIPTOR = 2'd0;
    localparam logic [1:0] COMMAND_CODE       = 2'd1;
    localparam logic [1:0] COMMAND_ACTION     = 2'd2;
    localparam logic [1:0] COMMAND_STATUS     = 2'd3;

endpackage
