// ----------------------------------------------------------------------------
// acl_tb_state.svh    Bench constants, types and shared state
// ----------------------------------------------------------------------------

    // ------------------------------------------------------------------------
    // Datasheet figures
    // ------------------------------------------------------------------------
    localparam int CREDITS              = 16;   // ingress entries
    localparam int PARTITION_CREDITS    = 10;   // CONTEXTS + 4 of each partition
    localparam int REORDER_SLOTS        = 64;
    localparam int ONE_STEP_LATENCY     = 13;
    localparam int STEP_CYCLES          = 4;
    localparam int RING_FORWARD_CYCLES  = 1;    // sampling edge to launching edge

    // A reset reaches the functional flops through two synchronizer stages
    // and two more flops: they are reset from the third edge after the pin
    // falls, and run again from the fifth edge after it rises. The bench
    // judges the assertion from the fourth edge, because a simulation of the
    // synthesized netlist can apply the asynchronous clear only at the next
    // clock edge.
    localparam int RESET_ACTS_EDGE      = 4;
    localparam int RESET_ENDS_EDGE      = 5;

    // First of the sixteen credit pulses after a core reset, counted in
    // edges after the pin rises
    localparam int CREDIT_FIRST_EDGE    = 8;

    // In test mode the pin skips the two synchronizer stages, and the bench
    // gives the core reset as a pulse that one edge samples. Counted in
    // edges after the pin rises again, the top is in reset at the second and
    // launches its first credit pulse at the sixth.
    localparam int TEST_RESET_EDGE      = 2;
    localparam int TEST_CREDIT_EDGE     = 6;

    // ------------------------------------------------------------------------
    // Bench choices
    // ------------------------------------------------------------------------
    // Ring cycles left idle after a write's end word, so that the flag stays
    // low for the eight cycles that a write needs to complete
    localparam int WRITE_GAP            = 7;

    // Oldest shadow copy that a status read may return, in ring cycles
    localparam int STATUS_AGE_LIMIT     = 24;
    localparam int STATUS_GAP           = 1;      // idle words between reads

    localparam int PROGRESS_LIMIT       = 20000;    // core cycles
    localparam real RUN_LIMIT_NS        = 4.0e6;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------
    localparam int ONE_STEP_RUN         = 32;   // one-step keys in a row for the rate check

    int unsigned seed;
    bit          seed_given;
    int unsigned random_state;
    bit          failed        = 1'b0;
    bit          background_on = 1'b0;

    // ------------------------------------------------------------------------
    // Keys to send and results to expect
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic [47:0] key;
        logic [66:0] result;
        int          steps;
        int          gap;        // idle cycles before this key
        bit          drain;      // wait until every result is back
        bit          no_credit;  // driven while in reset, never answered
        bit          first_edge; // driven without a credit at the first edge after a core reset
        int          index;      // position in the case, -1 for own keys
    } key_entry_t;

    typedef struct packed {
        logic [66:0] result;
        longint      sample_cycle;
        int          steps;
        int          index;
    } expect_entry_t;

    key_entry_t    key_queue[$];
    expect_entry_t expect_queue[$];

    // ------------------------------------------------------------------------
    // Core clock and reset tracking
    // ------------------------------------------------------------------------
    longint cycle           = 0;
    int     core_low_edges  = 0;
    int     core_high_edges = 0;
    bit     core_judged     = 1'b0;
    bit     test_pulse      = 1'b0;     // last core reset was a test-mode pulse
    longint core_resets     = 0;

    // Counts that the status counters are checked against
    longint keys_accepted       = 0;
    longint keys_dropped        = 0;
    longint hits_returned       = 0;
    longint misses_returned     = 0;
    longint cycles_out_of_reset = 0;

    // ------------------------------------------------------------------------
    // Scoreboard state
    // ------------------------------------------------------------------------
    int     credits            = 0;
    int     credits_arriving   = 0;     // usable from the next cycle
    longint credits_returned   = 0;
    longint keys_sent          = 0;
    longint results_seen       = 0;
    longint results_discarded  = 0;
    int     head_wait          = 0;
    longint last_result_cycle  = 0;
    longint last_key_cycle     = 0;
    int     max_latency        = 0;     // of one-step keys
    bit     check_latency      = 1'b0;
    int     peak_in_flight     = 0;
    int     credit_starved     = 0;
    int     max_credit_starved = 0;

    // Credit return after a reset
    bit     burst_armed        = 1'b0;
    int     burst_count        = 0;
    int     burst_first_edge   = 0;
    bit     first_key_pending  = 1'b0;
    int     first_key_edge     = 0;

    longint result_cycle_of[int];

    // Dispatch stalls as seen at the pins: cycles in which a key waits and
    // none leaves the FIFO. A key leaves at the edge before its credit pulse.
    bit     stall_counting     = 1'b0;
    longint stall_expected     = 0;
    longint stall_entered      = 0;
    longint stall_left         = 0;
    longint stall_samples[$];

    // Keys sent without credits into a full ingress FIFO, one every cycle.
    // Each is judged two edges after it is sampled, when the credit pulse
    // shows whether a key left the FIFO in its cycle and so made room.
    localparam int OVERFLOW_AFTER       = 64;     // cycles without credits before the first
    localparam int OVERFLOW_TAKEN       = 4;      // keys to see take a leaving key's place
    localparam int OVERFLOW_LIMIT       = 8000;   // cycles of offers at most
    int            overflow_after     = OVERFLOW_AFTER;
    int            overflow_taken     = OVERFLOW_TAKEN;
    int            overflow_limit     = OVERFLOW_LIMIT;
    bit            overflow_armed     = 1'b0;
    bit            overflow_active    = 1'b0;
    int            overflow_offers    = 0;
    int            overflow_dropped   = 0;
    int            overflow_replacing = 0;    // accepted as a key left the full FIFO
    int            overflow_roomy     = 0;    // accepted with the FIFO not full
    int            fifo_waiting       = 0;    // keys in the FIFO two edges ago
    key_entry_t    overflow_template;
    expect_entry_t overflow_offered[$];

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------
    localparam int COMMAND_DESCRIPTOR = 0;
    localparam int COMMAND_CODE       = 1;
    localparam int COMMAND_ACTION     = 2;
    localparam int COMMAND_STATUS     = 3;
    localparam int MAX_FRAME_WORDS    = 16;

    typedef struct packed {
        int                                id;
        int                                length;
        logic [MAX_FRAME_WORDS-1:0][15:0]  words;
        bit                                status;   // words 2 and 3 replaced
    } frame_t;

    typedef struct packed {
        bit          frame;
        logic [15:0] data;
        int          id;         // frame of the word, -1 between frames
        int          position;
        bit          commit;     // last word of a write that is taken
        int          control;    // reset pin to change as the word is driven
    } ring_word_t;

    localparam int CONTROL_NONE         = 0;
    localparam int CONTROL_RING_ASSERT  = 1;
    localparam int CONTROL_RING_RELEASE = 2;
    localparam int CONTROL_CORE_ASSERT  = 3;

    ring_word_t ring_queue[$];
    frame_t     forward_queue[$];

    // ------------------------------------------------------------------------
    // Ring clock and reset tracking
    // ------------------------------------------------------------------------
    longint ring_cycle      = 0;
    int     ring_low_edges  = 0;
    int     ring_high_edges = 0;
    bit     ring_judged     = 1'b0;

    // Core counts as seen at each ring edge
    longint snap_keys[$];
    longint snap_hits[$];
    longint snap_misses[$];
    longint snap_cycles[$];
    longint snap_writes[$];
    longint snap_drops[$];

    longint writes_committed = 0;
    bit     writes_exact     = 1'b1;

    // ------------------------------------------------------------------------
    // Forwarded frames
    // ------------------------------------------------------------------------
    int          next_frame_id      = 0;
    longint      ring_words_driven  = 0;
    longint      ring_words_queued  = 0;
    longint      last_ring_activity = 0;
    longint      frame_sent_edge[int];
    bit          frame_seen[int];
    logic [31:0] status_value[int];

    bit          out_active         = 1'b0;
    frame_t      out_frame;
    longint      out_edge;

    // ------------------------------------------------------------------------
    // Contents that the bench has written and expects to be in place
    // ------------------------------------------------------------------------
    localparam logic [7:0] LABEL_A = 8'h5A;
    localparam logic [7:0] LABEL_B = 8'hA5;
    localparam logic [7:0] LABEL_C = 8'h3C;
    localparam logic [7:0] LABEL_D = 8'hD2;   // empty bitmap
    localparam logic [7:0] LABEL_E = 8'h77;   // long walk in field 0
    localparam int         LONG_START = 100;  // code address of label E's walk
    localparam int         LONG_WALK  = 24;   // codes of the walk before rule 2047
    localparam logic [7:0] LABEL_F = 8'h99;   // longer walk in field 0
    localparam int         DROP_START = 200;  // code address of label F's walk
    localparam int         DROP_WALK  = 200;  // codes of the walk before rule 2047

    logic [31:0] own_descriptor [4][256];
    logic [63:0] own_code       [4][512];
    logic [38:0] own_action     [2048];
    bit          own_action_set [2048] = '{default: 1'b0};
    logic [15:0] next_tag = 16'h0000;

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------
    localparam int MAX_PHASES = 64;
    localparam int MAX_WRITES = 16384;
    localparam int MAX_KEYS   = 65536;

    // The top bit of every entry marks a line that the file did not give
    logic [32:0] case_counts [0:2 * MAX_PHASES + 1];
    logic [80:0] case_writes [0:MAX_WRITES];
    logic [48:0] case_keys   [0:MAX_KEYS];
    logic [67:0] case_expect [0:MAX_KEYS];
    logic [32:0] case_steps  [0:MAX_KEYS];

    string case_name;
    string case_folder = "tests/cases";
    int    case_phases;
    int    phase_write_first [MAX_PHASES];
    int    phase_write_count [MAX_PHASES];
    int    phase_key_first   [MAX_PHASES];
    int    phase_key_count   [MAX_PHASES];
    int    case_write_total;
    int    case_key_total;

    localparam int PACE_FULL   = 0;
    localparam int PACE_RANDOM = 1;
    localparam int PACE_SINGLE = 2;
    localparam int PACE_SPREAD = 3;
    localparam int PACE_GROUPS = 4;

    // Keys of a group are sent back to back after a drain, so that dispatch
    // gives one to each partition.
    localparam int GROUP_KEYS  = 4;
