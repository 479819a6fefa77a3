--- a/tb/kersey_pbm_tb.sv
+++ b/tb/kersey_pbm_tb.sv
@@ -35,6 +35,7 @@
     localparam int MISS_SLOTS = 5;
     localparam int BLOCKS_WRITTEN = 6;
     localparam int BLOCKS_READ = 7;
+    localparam longint ERROR_COUNT_LIMIT = 64'hFFFF_FFFF;
 
     typedef enum int {INGRESS_IDLE, INGRESS_RANDOM, INGRESS_ROUND_ROBIN, INGRESS_CLOSE} ingress_mode_t;
     typedef enum int {REQUEST_IDLE, REQUEST_RANDOM, REQUEST_DRAIN} request_mode_t;
@@ -1254,6 +1255,13 @@
         end
     endfunction
 
+    // the error counters hold at all ones, the other counters wrap
+    function automatic void count_error(int index);
+        if (counter_model[index] < ERROR_COUNT_LIMIT) begin
+            counter_model[index]++;
+        end
+    endfunction
+
     function automatic void observe_ingress();
         int queue;
         if (!(in_valid && in_ready === 1'b1)) begin
@@ -1267,13 +1275,13 @@
         // a beat 0 at position 1 abandons the held beat 0 and starts a cell of its own
         if (!in_last) begin
             if (port_position) begin
-                counter_model[PROTOCOL_ERRORS]++;
+                count_error(PROTOCOL_ERRORS);
             end
             port_position = 1'b1;
             port_queue = queue;
             port_beat0 = in_data;
         end else if (!port_position) begin
-            counter_model[PROTOCOL_ERRORS]++;
+            count_error(PROTOCOL_ERRORS);
         end else begin
             port_position = 1'b0;
             if (frame_position[port_queue] == 0) begin
@@ -1313,7 +1321,7 @@
             egress_next[queue]++;
             egress_expected.push_back(expected);
         end else begin
-            counter_model[REQUESTS_REFUSED]++;
+            count_error(REQUESTS_REFUSED);
             if (trace) begin
                 note($sformatf("request to queue %0d refused", queue));
             end
@@ -2787,7 +2795,7 @@
         push_request(0, 2, 0);
         wait_requests_done();
 
-        // counter bit patterns and wrap
+        // counter bit patterns, error counters at the limit
         step(50);
         for (int pattern = 0; pattern < 2; pattern++) begin
             for (int i = 0; i < 8; i++) begin
@@ -2804,8 +2812,8 @@
         wait_requests_done();
         `WAIT_FOR(ingress_pending.size() == 0 && !ingress_presenting, 100, "the stray beat was not taken")
         step(20);
-        expect_counter(PROTOCOL_ERRORS, "after a wrap");
-        expect_counter(REQUESTS_REFUSED, "after a wrap");
+        expect_counter(PROTOCOL_ERRORS, "after an event at the limit");
+        expect_counter(REQUESTS_REFUSED, "after an event at the limit");
 
         // counter writes while quiet
         step(50);
@@ -3097,6 +3105,216 @@
         check_counters();
     endtask
 
+    // events that move one error counter, lone beats 1 or requests without credit
+    function automatic void push_error_events(int index, int count, longint not_before);
+        for (int i = 0; i < count; i++) begin
+            if (index == PROTOCOL_ERRORS) begin
+                push_stray(1'b1, not_before);
+            end else begin
+                push_request(num_queues - 1, 2, not_before);
+            end
+        end
+    endfunction
+
+    function automatic bit error_events_taken();
+        return ingress_pending.size() == 0 && !ingress_presenting && requests_idle();
+    endfunction
+
+    task automatic error_events(int index, int count);
+        push_error_events(index, count, 0);
+        `WAIT_FOR(error_events_taken(), 400, $sformatf("the events for COUNTER_%0d were not taken", index))
+        step(4);
+    endtask
+
+    task automatic expect_count(int index, logic [31:0] expected, string when);
+        logic [31:0] value;
+        string kind;
+        kind = (index == PROTOCOL_ERRORS || index == REQUESTS_REFUSED) ? "error counter" : "wrapping counter";
+        if (32'(counter_model[index]) !== expected) begin
+            fail($sformatf("bench: COUNTER_%0d predicted %08h %s, expected %08h", index, 32'(counter_model[index]), when, expected));
+        end
+        axi_read(ADDR_COUNTER + 12'(4 * index), value);
+        if (value !== expected) begin
+            fail($sformatf("%s COUNTER_%0d reads %08h %s, expected %08h", kind, index, value, when, expected));
+        end
+    endtask
+
+    // A counter write with one event offered delay cycles after the write. The offset is the
+    // event's handshake less the write's, both at the ports.
+    task automatic timed_counter_write(int index, logic [31:0] written, int delay, output int offset, output logic [31:0] value);
+        int id;
+        longint start;
+        start = cycle + 2 + (delay < 0 ? -delay : 0);
+        start = start + (start - core_release_cycle) % 2;
+        id = axi_write_start(ADDR_COUNTER + 12'(4 * index), written, 4'hF, start);
+        push_error_events(index, 1, start + delay);
+        `WAIT_FOR(axi_done.exists(id) && error_events_taken(), 200, $sformatf("the write to COUNTER_%0d timed against an event did not complete", index))
+        step(4);
+        offset = int'((index == PROTOCOL_ERRORS ? ingress_last_accept : request_last_accept) - axi_request_cycle[id]);
+        axi_read(ADDR_COUNTER + 12'(4 * index), value);
+        counter_model[index] = longint'(value);
+        if (trace) begin
+            note($sformatf("COUNTER_%0d written with %08h, event at offset %0d, reads %08h", index, written, offset, value));
+        end
+    endtask
+
+    // The cycle in which a write reaches the core is not visible at the ports, so a sweep with a
+    // mid-range value finds the first offset whose event is added to the written value. The writes of
+    // FFFFFFFE and FFFFFFFF are then judged offset by offset against that step. Each write starts
+    // from 100 so that a write lost to the event shows.
+    task automatic sweep_counter_write(int index, int first_delay, int last_delay, output int same_delay, output int same_offset);
+        logic [31:0] middle;
+        logic [31:0] limits [2];
+        logic [31:0] value;
+        logic [31:0] expected;
+        logic [31:0] result [int];
+        int offset;
+        int last_lost;
+        middle = 32'h7FFF_FFF0;
+        limits = '{32'hFFFF_FFFE, 32'hFFFF_FFFF};
+
+        // mid-range value
+        same_offset = 1 << 30;
+        last_lost = -(1 << 30);
+        for (int delay = first_delay; delay <= last_delay; delay++) begin
+            write_counter(index, 32'h0000_0100);
+            timed_counter_write(index, middle, delay, offset, value);
+            result[offset] = value;
+            if (value === middle + 32'd1) begin
+                if (offset < same_offset) begin
+                    same_offset = offset;
+                    same_delay = delay;
+                end
+            end else if (value === middle) begin
+                last_lost = offset > last_lost ? offset : last_lost;
+            end else begin
+                fail($sformatf("COUNTER_%0d written with %08h reads %08h with an event at offset %0d", index, middle, value, offset));
+            end
+        end
+        if (last_lost > same_offset) begin
+            fail($sformatf("COUNTER_%0d keeps an event at offset %0d but loses one at offset %0d", index, same_offset, last_lost));
+        end
+        if (last_lost < -(1 << 29) || same_offset > (1 << 29)) begin
+            fail($sformatf("stimulus: the events for COUNTER_%0d do not straddle the write (delays %0d to %0d)", index, first_delay, last_delay));
+            finish_run();
+        end
+        $display("COUNTER_%0d write and event: last event lost at offset %0d, first counted at %0d", index, last_lost, same_offset);
+
+        // FFFFFFFE and FFFFFFFF
+        foreach (limits[i]) begin
+            for (int delay = first_delay; delay <= last_delay; delay++) begin
+                write_counter(index, 32'h0000_0100);
+                timed_counter_write(index, limits[i], delay, offset, value);
+                if (!result.exists(offset)) begin
+                    fail($sformatf("stimulus: an event at offset %0d from the write to COUNTER_%0d was not swept with the mid-range value", offset, index));
+                end
+                expected = offset >= same_offset ? 32'hFFFF_FFFF : limits[i];
+                if (value !== expected) begin
+                    fail($sformatf("error counter COUNTER_%0d written with %08h reads %08h with an event at offset %0d, expected %08h", index, limits[i], value, offset, expected));
+                end
+            end
+        end
+    endtask
+
+    // Values with one zero bit count on, with the event after the write and in its cycle. A
+    // stuck bit in a test for all ones would saturate them early.
+    task automatic one_zero_bit(int index, int same_delay, int same_offset);
+        logic [31:0] written;
+        logic [31:0] value;
+        int offset;
+        for (int bit_index = 1; bit_index < 32; bit_index++) begin
+            written = ~(32'd1 << bit_index);
+            axi_write(ADDR_COUNTER + 12'(4 * index), written);
+            counter_model[index] = written;
+            error_events(index, 1);
+            expect_count(index, written + 32'd1, $sformatf("after one event from %08h", written));
+            timed_counter_write(index, written, same_delay, offset, value);
+            if (offset != same_offset) begin
+                fail($sformatf("stimulus: the event for the write of %08h to COUNTER_%0d came at offset %0d, not %0d", written, index, offset, same_offset));
+            end
+            if (value !== written + 32'd1) begin
+                fail($sformatf("error counter COUNTER_%0d written with %08h reads %08h with an event in the write's cycle, expected %08h", index, written, value, written + 32'd1));
+            end
+        end
+    endtask
+
+    // error counters saturate, the other counters wrap
+    task automatic test_error_counters();
+        int counters [2];
+        int same_delay;
+        int same_offset;
+        start_run();
+        max_cycles = cycle + 12000;
+        miss_policy = MISS_NONE;
+        counters = '{PROTOCOL_ERRORS, REQUESTS_REFUSED};
+
+        foreach (counters[i]) begin
+            // one event to the limit, more held there
+            write_counter(counters[i], 32'hFFFF_FFFE);
+            error_events(counters[i], 1);
+            expect_count(counters[i], 32'hFFFF_FFFF, "after one event from FFFFFFFE");
+            error_events(counters[i], 5);
+            expect_count(counters[i], 32'hFFFF_FFFF, "after five events more");
+
+            // written at the limit
+            write_counter(counters[i], 32'hFFFF_FFFF);
+            error_events(counters[i], 3);
+            expect_count(counters[i], 32'hFFFF_FFFF, "after three events from FFFFFFFF");
+
+            // a write while saturated, then a burst across the limit
+            write_counter(counters[i], 32'hFFFF_FFFC);
+            expect_count(counters[i], 32'hFFFF_FFFC, "after a write while saturated");
+            error_events(counters[i], 6);
+            expect_count(counters[i], 32'hFFFF_FFFF, "after six events from FFFFFFFC");
+
+            // counting again after a small write
+            write_counter(counters[i], 32'd5);
+            error_events(counters[i], 3);
+            expect_count(counters[i], 32'd8, "after three events from 5");
+        end
+
+        // writes in the cycle of an event
+        foreach (counters[i]) begin
+            sweep_counter_write(counters[i], -2, 3, same_delay, same_offset);
+            one_zero_bit(counters[i], same_delay, same_offset);
+        end
+
+        // a core reset clears a saturated counter
+        foreach (counters[i]) begin
+            write_counter(counters[i], 32'hFFFF_FFFF);
+            error_events(counters[i], 1);
+            expect_count(counters[i], 32'hFFFF_FFFF, "before the core reset");
+        end
+        pulse_core_reset(10);
+        step(int'(core_release_cycle + 80 - cycle));
+        foreach (counters[i]) begin
+            expect_count(counters[i], 32'd0, "after the core reset");
+            error_events(counters[i], 2);
+            expect_count(counters[i], 32'd2, "after two events past the core reset");
+        end
+
+        // the other counters still wrap
+        set_enables(64'd1);
+        write_counter(CELLS_IN, 32'hFFFF_FFFF);
+        write_counter(CELLS_DROPPED, 32'hFFFF_FFFF);
+        write_counter(BLOCKS_WRITTEN, 32'hFFFF_FFFF);
+        send_cell(1);
+        `WAIT_FOR(ingress_pending.size() == 0 && !ingress_presenting, 200, "the cell of the disabled queue was not taken")
+        step(12);
+        expect_count(CELLS_DROPPED, 32'd0, "after one dropped cell from FFFFFFFF");
+        for (int i = 0; i < 3; i++) begin
+            send_cell(1);
+        end
+        send_frames(0, 1);
+        wait_cells_credited();
+        step(12);
+        expect_count(CELLS_DROPPED, 32'd3, "after four dropped cells from FFFFFFFF");
+        expect_count(CELLS_IN, 32'd3, "after four cells from FFFFFFFF");
+        expect_count(BLOCKS_WRITTEN, 32'd0, "after one block from FFFFFFFF");
+        finish_traffic();
+        check_counters();
+    endtask
+
     initial begin
         initialize();
         if (!$value$plusargs("period_ns=%f", period_ns)) begin
@@ -3134,10 +3352,15 @@
             "small_region": test_small_region();
             "idle_gaps": test_idle_gaps();
             "resets": test_resets();
-            "protocol": test_protocol();
+            // the error counters ride on the protocol run, as the bench has twelve runs at most
+            "protocol": begin
+                test_protocol();
+                test_error_counters();
+            end
             "abandoned_cell": test_abandoned_cell();
             "write_stall": test_write_stall();
             "random": test_random();
+            "error_counters": test_error_counters();
             default: fail($sformatf("unknown test %s", test_name));
         endcase
         finish_run();
