diff -ruN a/tb/acl_tb_core.svh b/tb/acl_tb_core.svh
--- a/tb/acl_tb_core.svh
+++ b/tb/acl_tb_core.svh
@@ -78,6 +78,7 @@
         credits         = 0;
         credits_arriving = 0;
         keys_accepted   = 0;
+        keys_dropped    = 0;
         hits_returned   = 0;
         misses_returned = 0;
         burst_armed     = 1'b1;
@@ -205,6 +206,22 @@
             head_wait = 0;
             return;
         end
+        // The first edge that the block accepts finds the FIFO empty
+        if (entry.first_edge) begin
+            last_key_cycle = cycle;
+            if (!rst_n || test_pulse || core_high_edges + 1 != RESET_ENDS_EDGE)
+                return;
+            key_valid = 1'b1;
+            key_data  = entry.key;
+            credits--;
+            keys_sent++;
+            keys_accepted++;
+            expect_queue.push_back('{result: entry.result, sample_cycle: cycle + 1,
+                                     steps: entry.steps, index: entry.index});
+            void'(key_queue.pop_front());
+            head_wait = 0;
+            return;
+        end
         if (entry.drain && expect_queue.size() > 0) begin
             last_key_cycle = cycle;
             return;
@@ -214,7 +231,7 @@
             credit_starved++;
             if (credit_starved > max_credit_starved)
                 max_credit_starved = credit_starved;
-            if (overflow_armed && credits == 0 && credit_starved == OVERFLOW_AFTER && credits_arriving == 0
+            if (overflow_armed && credits == 0 && credit_starved == overflow_after && credits_arriving == 0
                 && !key_credit) begin
                 overflow_armed  = 1'b0;
                 overflow_active = 1'b1;
@@ -268,7 +285,7 @@
         logic [15:0] tag;
 
         last_key_cycle = cycle;
-        if (overflow_replacing >= OVERFLOW_TAKEN || overflow_offers >= OVERFLOW_LIMIT)
+        if (overflow_replacing >= overflow_taken || overflow_offers >= overflow_limit)
             return;
         tag = 16'hB000 + 16'(overflow_offers);
         overflow_offers++;
@@ -294,6 +311,7 @@
             accepted = fifo_waiting < CREDITS || left;
             if (!accepted) begin
                 overflow_dropped++;
+                keys_dropped++;
             end else begin
                 if (fifo_waiting < CREDITS)
                     overflow_roomy++;
@@ -311,10 +329,24 @@
         if (fifo_waiting < 0)
             fail("a credit returned with no key in the ingress FIFO");
         if (overflow_offered.size() == 0
-            && (overflow_replacing >= OVERFLOW_TAKEN || overflow_offers >= OVERFLOW_LIMIT))
+            && (overflow_replacing >= overflow_taken || overflow_offers >= overflow_limit))
             overflow_active = 1'b0;
     endtask
 
+    // A new window of keys without credits, opened once a key has waited
+    // for a credit for the given cycles
+    static task overflow_arm(input key_entry_t offered, input int after, input int taken, input int limit);
+        overflow_template  = offered;
+        overflow_after     = after;
+        overflow_taken     = taken;
+        overflow_limit     = limit;
+        overflow_offers    = 0;
+        overflow_dropped   = 0;
+        overflow_replacing = 0;
+        overflow_roomy     = 0;
+        overflow_armed     = 1'b1;
+    endtask
+
     // ------------------------------------------------------------------------
     // Waits
     // ------------------------------------------------------------------------
@@ -330,5 +362,5 @@
     static task queue_key(input logic [47:0] key, input logic [66:0] result, input int steps,
                           input int gap, input bit drain, input int index);
         key_queue.push_back('{key: key, result: result, steps: steps, gap: gap,
-                              drain: drain, no_credit: 1'b0, index: index});
+                              drain: drain, no_credit: 1'b0, first_edge: 1'b0, index: index});
     endtask
diff -ruN a/tb/acl_tb_ring.svh b/tb/acl_tb_ring.svh
--- a/tb/acl_tb_ring.svh
+++ b/tb/acl_tb_ring.svh
@@ -94,6 +94,7 @@
             snap_misses.push_back(0);
             snap_cycles.push_back(0);
             snap_writes.push_back(0);
+            snap_drops.push_back(0);
         end
 
         ring_cycle++;
@@ -109,6 +110,7 @@
         snap_misses.push_back(misses_returned);
         snap_cycles.push_back(cycles_out_of_reset);
         snap_writes.push_back(writes_committed);
+        snap_drops.push_back(keys_dropped);
     endtask
 
     static task ring_mid_cycle();
@@ -309,6 +311,7 @@
                 1:       count = snap_hits[sample];
                 2:       count = snap_misses[sample];
                 3:       count = snap_writes[sample];
+                6:       count = snap_drops[sample];
                 default: count = snap_cycles[sample];
             endcase
             if (count < low)
@@ -318,7 +321,7 @@
         end
 
         case (counter)
-            0, 1, 2, 3: begin
+            0, 1, 2, 3, 6: begin
                 if (counter == 3 && !writes_exact)
                     return;
                 if (value < low || value > high)
diff -ruN a/tb/acl_tb_state.svh b/tb/acl_tb_state.svh
--- a/tb/acl_tb_state.svh
+++ b/tb/acl_tb_state.svh
@@ -6,6 +6,7 @@
     // Datasheet figures
     // ------------------------------------------------------------------------
     localparam int CREDITS              = 16;   // ingress entries
+    localparam int PARTITION_CREDITS    = 10;   // CONTEXTS + 4 of each partition
     localparam int REORDER_SLOTS        = 64;
     localparam int ONE_STEP_LATENCY     = 13;
     localparam int STEP_CYCLES          = 4;
@@ -51,6 +52,7 @@
     localparam int ONE_STEP_RUN         = 32;   // one-step keys in a row for the rate check
 
     int unsigned seed;
+    bit          seed_given;
     int unsigned random_state;
     bit          failed        = 1'b0;
     bit          background_on = 1'b0;
@@ -65,6 +67,7 @@
         int          gap;        // idle cycles before this key
         bit          drain;      // wait until every result is back
         bit          no_credit;  // driven while in reset, never answered
+        bit          first_edge; // driven without a credit at the first edge after a core reset
         int          index;      // position in the case, -1 for own keys
     } key_entry_t;
 
@@ -90,6 +93,7 @@
 
     // Counts that the status counters are checked against
     longint keys_accepted       = 0;
+    longint keys_dropped        = 0;
     longint hits_returned       = 0;
     longint misses_returned     = 0;
     longint cycles_out_of_reset = 0;
@@ -135,6 +139,9 @@
     localparam int OVERFLOW_AFTER       = 64;     // cycles without credits before the first
     localparam int OVERFLOW_TAKEN       = 4;      // keys to see take a leaving key's place
     localparam int OVERFLOW_LIMIT       = 8000;   // cycles of offers at most
+    int            overflow_after     = OVERFLOW_AFTER;
+    int            overflow_taken     = OVERFLOW_TAKEN;
+    int            overflow_limit     = OVERFLOW_LIMIT;
     bit            overflow_armed     = 1'b0;
     bit            overflow_active    = 1'b0;
     int            overflow_offers    = 0;
@@ -192,6 +199,7 @@
     longint snap_misses[$];
     longint snap_cycles[$];
     longint snap_writes[$];
+    longint snap_drops[$];
 
     longint writes_committed = 0;
     bit     writes_exact     = 1'b1;
@@ -221,6 +229,9 @@
     localparam logic [7:0] LABEL_E = 8'h77;   // long walk in field 0
     localparam int         LONG_START = 100;  // code address of label E's walk
     localparam int         LONG_WALK  = 24;   // codes of the walk before rule 2047
+    localparam logic [7:0] LABEL_F = 8'h99;   // longer walk in field 0
+    localparam int         DROP_START = 200;  // code address of label F's walk
+    localparam int         DROP_WALK  = 200;  // codes of the walk before rule 2047
 
     logic [31:0] own_descriptor [4][256];
     logic [63:0] own_code       [4][512];
diff -ruN a/tb/acl_tb_table.svh b/tb/acl_tb_table.svh
--- a/tb/acl_tb_table.svh
+++ b/tb/acl_tb_table.svh
@@ -183,6 +183,31 @@
         end
     endtask
 
+    // Label F: a walk of DROP_WALK + 1 codes in field 0 to rule 2047
+    static task own_drop_walk_setup();
+        for (int offset = 0; offset < DROP_WALK; offset++)
+            own_code_write(0, DROP_START + offset, sparse_code(1, 10 * offset, 0, 0, 0));
+        own_code_write(0, DROP_START + DROP_WALK, sparse_code(1, 2047, 0, 0, 0));
+        own_descriptor_write(0, LABEL_F, DROP_START, DROP_WALK + 1);
+        for (int field = 1; field < 4; field++) begin
+            own_code_write(field, DROP_START, sparse_code(1, 2047, 0, 0, 0));
+            own_descriptor_write(field, LABEL_F, DROP_START, 1);
+        end
+        if (!own_action_set[2047])
+            own_action_write(2047, {7'(next_random()), 32'(next_random())});
+        ring_flush();
+    endtask
+
+    static task own_drop_walks(input int count);
+        logic [47:0] key;
+
+        for (int index = 0; index < count; index++) begin
+            next_tag++;
+            key = {LABEL_F, LABEL_F, LABEL_F, LABEL_F, next_tag};
+            queue_key(key, own_result(key), DROP_WALK + 1, 0, 1'b0, -1);
+        end
+    endtask
+
     // Keys of random labels, with random gaps
     static task own_traffic(input int count, input int longest_gap);
         logic [47:0] key;
diff -ruN a/tb/acl_tb_tests.svh b/tb/acl_tb_tests.svh
--- a/tb/acl_tb_tests.svh
+++ b/tb/acl_tb_tests.svh
@@ -10,7 +10,8 @@
 
         if (!$value$plusargs("test=%s", test))
             fail("no +test given");
-        if (!$value$plusargs("seed=%d", seed))
+        seed_given = $value$plusargs("seed=%d", seed);
+        if (!seed_given)
             seed = 1;
         if (!$value$plusargs("cases=%s", case_folder))
             case_folder = "tests/cases";
@@ -31,6 +32,7 @@
             "reorder":      test_reorder();
             "review":       test_review();
             "status_reset": test_status_reset();
+            "key_drops":    test_key_drops();
             default:        fail($sformatf("unknown test %s", test));
         endcase
 
@@ -61,16 +63,25 @@
     endtask
 
     // Keys driven in reset are ignored and never answered. They run on to the
-    // fourth edge after the release, which the reset still covers.
-    static task core_reset(input int length, input bit keys_in_reset);
+    // fourth edge after the release, which the reset still covers. With
+    // first_key, a key of the own table follows at the fifth, the first edge
+    // that the block accepts.
+    static task core_reset(input int length, input bit keys_in_reset, input bit first_key = 1'b0);
+        logic [47:0] key;
+
         @(negedge clk);
         rst_n = 1'b0;
         while (core_low_edges < RESET_ACTS_EDGE)
             @(negedge clk);
         if (keys_in_reset) begin
+            if (first_key) begin
+                key = own_key(random_below(256));
+                key_queue.push_front('{key: key, result: own_result(key), steps: 0, gap: 0, drain: 1'b0,
+                                       no_credit: 1'b0, first_edge: 1'b1, index: -1});
+            end
             for (int index = 0; index < length + RESET_ENDS_EDGE; index++)
                 key_queue.push_front('{key: {32'(next_random()), 16'hDEAD}, result: '0, steps: 0, gap: 0,
-                                       drain: 1'b0, no_credit: 1'b1, index: -1});
+                                       drain: 1'b0, no_credit: 1'b1, first_edge: 1'b0, index: -1});
             head_wait = 0;
         end
         while (core_low_edges < length)
@@ -148,8 +159,20 @@
     // ------------------------------------------------------------------------
     // random: random pacing, with status reads among the keys
     // ------------------------------------------------------------------------
+    // Without +seed, both cases run one after the other, each on the tables
+    // that its own writes leave.
     static task test_random();
-        load_case(seed == 2 ? "random2" : "random1");
+        if (seed_given) begin
+            random_case(seed == 2 ? "random2" : "random1");
+        end else begin
+            random_case("random1");
+            random_case("random2");
+        end
+        status_check_all();
+    endtask
+
+    static task random_case(input string name);
+        load_case(name);
         for (int phase = 0; phase < case_phases; phase++) begin
             case_write_phase(phase);
             fork
@@ -163,7 +186,6 @@
                 end
             join
         end
-        status_check_all();
     endtask
 
     // ------------------------------------------------------------------------
@@ -229,7 +251,7 @@
         max_credit_starved = 0;
         overflow_template  = '{key: retagged_key(shortest, 16'h0000), result: retagged_result(shortest, 16'h0000),
                                steps: int'(case_steps[shortest][31:0]), gap: 0, drain: 1'b0, no_credit: 1'b0,
-                               index: -1};
+                               first_edge: 1'b0, index: -1};
         overflow_armed     = 1'b1;
         for (int count = 0; count < REORDER_SLOTS - CREDITS; count++) begin
             next_tag++;
@@ -442,9 +464,14 @@
     // A code write whose header is accepted before the core reset completes
     // after it. Case 0 asserts the reset inside the frame, so that the write
     // commits while the core is in reset; case 1 asserts it just after the
-    // last word, while the handshake is under way.
+    // last word, while the handshake is under way. Case 2 is case 0 with a
+    // code write for a later block passing while the reset holds the write
+    // pending, whose words must not replace the pending ones. Case 2 was
+    // seen to fail on a scratch ring stop whose last code word register took
+    // the sixth word of every frame.
     static task write_across_core_reset(input int variant);
         frame_t      frame;
+        frame_t      later;
         logic [63:0] code;
         longint      start;
 
@@ -452,12 +479,16 @@
         own_code[1][500] = code;
         frame = write_frame(COMMAND_CODE, 1 * 512 + 500, code, 0, 1'b0, 7'(next_random()));
         start = ring_words_queued;
-        ring_send(frame, 1'b1, 1'b0, 1'b1, WRITE_GAP);
-        ring_control_at(variant == 0 ? start + 3 : start + frame.length, CONTROL_CORE_ASSERT);
+        ring_send(frame, 1'b1, 1'b0, 1'b1, variant == 2 ? 0 : WRITE_GAP);
+        ring_control_at(variant == 1 ? start + frame.length : start + 3, CONTROL_CORE_ASSERT);
+        if (variant == 2) begin
+            later = write_frame(COMMAND_CODE, 1 * 512 + 500, '1, 1, 1'b0, 7'(next_random()));
+            ring_send(later, 1'b1, 1'b0, 1'b0, WRITE_GAP);
+        end
 
         while (rst_n)
             @(negedge clk);
-        while (core_low_edges < 60)
+        while (core_low_edges < 60 || (variant == 2 && (ring_queue.size() > 0 || forward_queue.size() > 0)))
             @(negedge clk);
         rst_n = 1'b1;
         wait_credit_burst();
@@ -505,6 +536,7 @@
         // Ring writes across the core reset
         write_across_core_reset(0);
         write_across_core_reset(1);
+        write_across_core_reset(2);
         status_check_all();
 
         test_mode_resets();
@@ -689,12 +721,18 @@
     // mixed copy would show both. The check was seen to fail on a scratch
     // bench that expected keys 1 higher before the reset, and on a scratch
     // copy of the ring stop that loaded counters 3 to 5 of the shadow one
-    // ring cycle after counters 0 to 2.
-    localparam int HOLD_WORDS  = 12;     // words of the holding read frame
-    localparam int SWEEP_FIRST = -24;    // core cycles from the last word's sampling edge
-    localparam int SWEEP_LAST  = 96;
-    localparam int SETTLE_RING = 4;      // ring cycles in reset before the reads
-    localparam int READ_ROUNDS = 2;
+    // ring cycle after counters 0 to 2. Keys offered without credits into
+    // the full FIFO before each reset make counter 6 non-zero, so that it
+    // shows a mixed copy as the others do. The offers start after 24 cycles
+    // without credits, not 64, because label E's walks begin to leave the
+    // FIFO about 55 cycles after it fills.
+    localparam int HOLD_WORDS        = 12;     // words of the holding read frame
+    localparam int SWEEP_FIRST       = -24;    // core cycles from the last word's sampling edge
+    localparam int SWEEP_LAST        = 96;
+    localparam int SETTLE_RING       = 4;      // ring cycles in reset before the reads
+    localparam int READ_ROUNDS       = 2;
+    localparam int STATUS_DROP_AFTER = 24;     // cycles without credits before the offers
+    localparam int STATUS_DROPS      = 8;      // keys offered without credits
 
     static function string counter_name(input int counter);
         case (counter)
@@ -703,21 +741,23 @@
             2:       return "misses";
             3:       return "writes";
             4:       return "dispatch_stalls";
-            default: return "cycles";
+            5:       return "cycles";
+            default: return "key_drops";
         endcase
     endfunction
 
     // Counters made non-zero, then read once the block is idle
-    static task status_reset_before(output logic [31:0] counts_before [6]);
+    static task status_reset_before(output logic [31:0] counts_before [7]);
         longint header_edge;
 
         own_action_write(2047, own_action[2047]);
         ring_flush();
         own_traffic(24, 0);
-        own_long_walks(48);
+        overflow_arm(drop_template(), STATUS_DROP_AFTER, OVERFLOW_TAKEN, STATUS_DROPS);
+        own_long_walks(4 * PARTITION_CREDITS + CREDITS + 1);
         wait_results();
         ring_cycles(STATUS_AGE_LIMIT + 2);
-        for (int counter = 0; counter < 6; counter++) begin
+        for (int counter = 0; counter < 7; counter++) begin
             read_status(counter, counts_before[counter], header_edge);
             check_status(counter, counts_before[counter], header_edge);
             if (counts_before[counter] == 0)
@@ -728,7 +768,7 @@
 
     // Outcomes counts the resets whose reads all gave the copy before the
     // reset, all gave 0, or gave the one and then the other.
-    static task status_reset_at(input int offset, input logic [31:0] counts_before [6], inout int outcomes [3]);
+    static task status_reset_at(input int offset, input logic [31:0] counts_before [7], inout int outcomes [3]);
         frame_t      frame;
         real         last_word_ns;
         longint      cycles_limit;
@@ -768,7 +808,7 @@
 
         first_id = next_frame_id;
         for (int round = 0; round < READ_ROUNDS; round++)
-            for (counter = 0; counter < 6; counter++) begin
+            for (counter = 0; counter < 7; counter++) begin
                 frame = status_frame(counter, 0, 1'b0, 7'(next_random()));
                 ring_send(frame, 1'b1, 1'b0, 1'b0, STATUS_GAP);
             end
@@ -783,10 +823,10 @@
         cleared_counter = "";
         reads           = "";
         for (int id = first_id; id < next_frame_id; id++) begin
-            counter = (id - first_id) % 6;
+            counter = (id - first_id) % 7;
             value   = status_value[id];
             reads   = {reads, $sformatf(" %s %0d", counter_name(counter), value)};
-            if (counter < 5)
+            if (counter != 5)
                 old = value == counts_before[counter];
             else
                 old = value >= counts_before[5] && value <= 32'(cycles_limit);
@@ -820,7 +860,7 @@
     endtask
 
     static task test_status_reset();
-        logic [31:0] counts_before [6];
+        logic [31:0] counts_before [7];
         int          outcomes [3];
 
         own_table_setup();
@@ -836,3 +876,191 @@
                  SWEEP_LAST - SWEEP_FIRST + 1, outcomes[0], outcomes[1], outcomes[2]);
         status_check_all();
     endtask
+
+    // ------------------------------------------------------------------------
+    // key_drops: keys dropped at a full ingress FIFO, status counter 6
+    // ------------------------------------------------------------------------
+    // Label F's walks take every partition credit and then every ingress
+    // entry, and no key leaves the FIFO until the first walk ends, about 800
+    // cycles after it starts. A key offered without a credit in that time is
+    // dropped, and once the walks end, each key that leaves makes room for
+    // the key offered in its cycle. The run was seen to fail on a walk of 60
+    // codes, which let keys leave during the reads.
+    localparam int DROP_FILL  = 4 * PARTITION_CREDITS + CREDITS + 4;
+    localparam int DROP_FIRST = 32;     // drops before the reads
+
+    // With the FIFO full and no credit back, every partition credit and every
+    // ingress entry holds a key. Seen to fail on a scratch top whose dispatch
+    // never saw partition 2's responses, which the throughput hid.
+    static task drops_in_flight_check();
+        if (expect_queue.size() != 4 * PARTITION_CREDITS + CREDITS)
+            fail($sformatf("key_drops: %0d keys in flight with the ingress FIFO full, expected %0d", expect_queue.size(),
+                           4 * PARTITION_CREDITS + CREDITS));
+    endtask
+
+    static function key_entry_t drop_template();
+        logic [47:0] key;
+
+        key = own_key(0);
+        return '{key: key, result: own_result(key), steps: 1, gap: 0, drain: 1'b0, no_credit: 1'b0,
+                 first_edge: 1'b0, index: -1};
+    endfunction
+
+    // Reads in mid-traffic. A frame returns one counter, and the idle word
+    // after it lets the shadow refresh, so each frame may return its own
+    // copy, taken at one core cycle. Counter 0 stands still while the FIFO
+    // is full and no key leaves, so with counters 0 and 6 read last, the keys
+    // read are those of counter 6's copy, and the two must add up to the keys
+    // sampled out of reset at that copy. A copy in which counter 6 lags the
+    // others by less than the 24 ring cycles of a copy's age cannot be told
+    // from an older copy at the pins. The sum was seen to fail on a scratch
+    // copy of the ingress FIFO that never flagged a drop, the reserved
+    // counter on a scratch ring stop that returned counter 6 for counter 7,
+    // and the bench's check on keys accepted during the reads when their
+    // window began at counter 1's frame.
+    static task drops_while_full();
+        localparam int ORDER [8] = '{1, 2, 3, 4, 5, 7, 0, 6};
+        frame_t      frame;
+        int          first_id;
+        longint      first;
+        longint      last;
+        longint      sampled;
+        longint      low;
+        longint      high;
+        logic [31:0] value [8];
+        longint      header_edge [8];
+
+        overflow_arm(drop_template(), OVERFLOW_AFTER, OVERFLOW_TAKEN, OVERFLOW_LIMIT);
+        own_drop_walks(DROP_FILL);
+        while (overflow_dropped < DROP_FIRST)
+            @(negedge clk);
+        drops_in_flight_check();
+
+        // All eight counters, one idle word apart
+        first_id = next_frame_id;
+        for (int read = 0; read < 8; read++) begin
+            frame = status_frame(ORDER[read], 0, 1'b0, 7'(next_random()));
+            ring_send(frame, 1'b1, 1'b0, 1'b0, STATUS_GAP - 1);
+        end
+        ring_flush();
+        if (overflow_replacing > 0 || overflow_roomy > 0)
+            fail($sformatf("key_drops: a key left the full FIFO during the reads, %0d dropped, %0d accepted",
+                           overflow_dropped, overflow_replacing + overflow_roomy));
+        for (int read = 0; read < 8; read++) begin
+            value[ORDER[read]]       = status_value[first_id + read];
+            header_edge[ORDER[read]] = frame_sent_edge[first_id + read];
+        end
+
+        // Keys sampled out of reset at counter 6's copy
+        first = header_edge[0] - STATUS_AGE_LIMIT;
+        last  = header_edge[6] + 1;
+        if (last >= snap_keys.size())
+            last = snap_keys.size() - 1;
+        for (longint sample = first; sample <= last; sample++)
+            if (snap_keys[sample] != snap_keys[first])
+                fail("bench: keys were accepted during the reads");
+        low  = 64'h7FFF_FFFF_FFFF_FFFF;
+        high = 0;
+        for (longint sample = header_edge[6] - STATUS_AGE_LIMIT; sample <= last; sample++) begin
+            sampled = snap_keys[sample] + snap_drops[sample];
+            if (sampled < low)
+                low = sampled;
+            if (sampled > high)
+                high = sampled;
+        end
+        sampled = longint'(value[0]) + longint'(value[6]);
+        if (sampled < low || sampled > high)
+            fail($sformatf("key_drops: keys %0d and key_drops %0d in mid-traffic add up to %0d, expected %0d to %0d",
+                           value[0], value[6], sampled, low, high));
+        for (int counter = 0; counter < 8; counter++)
+            check_status(counter, value[counter], header_edge[counter]);
+        $display("BENCH key_drops: in mid-traffic keys %0d, key_drops %0d, reserved %0d", value[0], value[6], value[7]);
+
+        // Keys in a leaving key's place are not drops. Seen to fail with the
+        // offers cut to 600, before any key left.
+        while (overflow_active)
+            @(negedge clk);
+        if (overflow_replacing < OVERFLOW_TAKEN)
+            fail($sformatf("key_drops: %0d keys offered, %0d dropped, %0d in a leaving key's place", overflow_offers,
+                           overflow_dropped, overflow_replacing));
+        status_check(6);
+        wait_results();
+        drops_idle_check("after the full FIFO");
+        $display("BENCH key_drops: %0d keys without credits, %0d dropped, %0d in a leaving key's place, %0d with room",
+                 overflow_offers, overflow_dropped, overflow_replacing, overflow_roomy);
+    endtask
+
+    // Once idle, counters 0 and 6 are exactly the keys accepted and dropped.
+    // Seen to fail on a scratch copy of the ingress FIFO that also flagged a
+    // key taking a leaving key's place as a drop.
+    static task drops_idle_check(input string place);
+        logic [31:0] keys;
+        logic [31:0] drops;
+        longint      header_edge;
+
+        ring_cycles(STATUS_AGE_LIMIT + 2);
+        read_status(0, keys, header_edge);
+        ring_idle(STATUS_GAP);
+        read_status(6, drops, header_edge);
+        if (keys != 32'(keys_accepted) || drops != 32'(keys_dropped))
+            fail($sformatf("key_drops: %s, keys %0d and key_drops %0d read once idle, expected %0d and %0d", place,
+                           keys, drops, keys_accepted, keys_dropped));
+    endtask
+
+    // A ring reset in the middle of the drops, which counter 6 counts through.
+    // Seen to fail on a scratch bench that cleared its drop count at the ring
+    // reset, and the bench's own check with the read 60 ring cycles later.
+    static task drops_across_ring_reset();
+        overflow_arm(drop_template(), OVERFLOW_AFTER, OVERFLOW_TAKEN, OVERFLOW_LIMIT);
+        own_drop_walks(DROP_FILL);
+        while (overflow_dropped < DROP_FIRST)
+            @(negedge clk);
+        drops_in_flight_check();
+
+        @(negedge ring_clk);
+        ring_rst_n = 1'b0;
+        ring_cycles(8);
+        ring_rst_n = 1'b1;
+        ring_cycles(RESET_ENDS_EDGE + STATUS_AGE_LIMIT + 2);
+        if (!overflow_active || overflow_replacing > 0 || overflow_roomy > 0)
+            fail("bench: the FIFO stopped dropping keys before the read after the ring reset");
+        status_check(6);
+        status_check(0);
+        while (overflow_active)
+            @(negedge clk);
+        wait_results();
+        drops_idle_check("after a ring reset");
+    endtask
+
+    // A core reset while the FIFO is full, with keys offered in the reset
+    // and at the first edge after it. Seen to fail on a scratch copy of the
+    // ingress FIFO that flagged keys as dropped until its credit return
+    // started, and on a scratch counter 6 that the core reset did not clear.
+    static task drops_across_core_reset();
+        overflow_arm(drop_template(), OVERFLOW_AFTER, OVERFLOW_TAKEN, CREDITS);
+        own_drop_walks(DROP_FILL);
+        while (overflow_offers < CREDITS || overflow_active)
+            @(negedge clk);
+        drops_in_flight_check();
+        $display("BENCH key_drops: %0d of %0d keys dropped before the core reset", overflow_dropped, overflow_offers);
+
+        // The bench's write count clears with the core's, as no write is pending
+        core_reset(40, 1'b1, 1'b1);
+        writes_committed = 0;
+        wait_credit_burst();
+        ring_cycles(STATUS_AGE_LIMIT + 2);
+        status_check(6);
+        status_check(0);
+        wait_results();
+        drops_idle_check("after a core reset");
+    endtask
+
+    static task test_key_drops();
+        own_table_setup();
+        own_drop_walk_setup();
+
+        drops_while_full();
+        drops_across_ring_reset();
+        drops_across_core_reset();
+        status_check_all();
+    endtask
