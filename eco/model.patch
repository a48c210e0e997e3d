diff -ruN a/model/bse_ref_model.sv b/model/bse_ref_model.sv
--- a/model/bse_ref_model.sv
+++ b/model/bse_ref_model.sv
@@ -55,6 +55,27 @@
     return text;
   endfunction
 
+  // one span of values that MAX_LATENCY may hold
+  typedef struct packed {
+    longint low;
+    longint high;
+  } span_t;
+
+  typedef enum int {LATENCY_READ, LATENCY_CLEAR, LATENCY_COMPLETE} latency_kind_t;
+
+  // A read, a clearing write or a snapshot completion on MAX_LATENCY, known
+  // only to lie between two times. Times count four steps per clk cycle, so
+  // that in one cycle a read comes first, then a write, then a completion.
+  class bse_latency_event;
+    latency_kind_t kind;
+    longint first;
+    longint last;
+    longint low;
+    longint high;
+    logic [31:0] value;
+    bit optional;
+  endclass
+
   // one issued tick, with the book as it stood at the end of its cycle
   class bse_tick;
     longint cycle;
@@ -89,6 +110,7 @@
     longint accept_cycle;
     int accept_count;
     bit header_offered;
+    longint header_cycle;
     longint last_finish;
     longint previous_finish;
 
@@ -109,6 +131,13 @@
     longint copied;
     longint drained;
 
+    // MAX_LATENCY: the values it may hold after every folded event, and the events not yet folded
+    span_t latency_state [$];
+    bse_latency_event latency_events [$];
+    longint latency_access_from;
+    span_t group_result [$];
+    span_t group_allowed [12][$];
+
     function new();
       reset(0);
     endfunction
@@ -119,6 +148,7 @@
 
     // main reset: book, epoch table, snapshot state and counters
     function void reset(longint cycle);
+      latency_reset(cycle);
       for (int i = 0; i < 256; i++) begin
         book[i] = '0;
         last_update[i] = -1;
@@ -128,6 +158,7 @@
       accept_cycle = cycle - 100000;
       accept_count = 0;
       header_offered = 0;
+      header_cycle = cycle;
       last_finish = cycle - 100000;
       previous_finish = cycle - 100000;
       in_snapshot = 0;
@@ -214,7 +245,8 @@
     endfunction
 
     // the stream offers a header beat that has not been taken yet
-    function void offer_header();
+    function void offer_header(longint cycle);
+      if (!in_snapshot && !header_offered) header_cycle = cycle;
       if (!in_snapshot) header_offered = 1;
     endfunction
 
@@ -245,6 +277,7 @@
       else if (value == epoch())
         foreach (pending[k])
           if (pending[k].verdict == TICK_EITHER) pending[k].verdict = TICK_DROP;
+      fold_latency(latency_horizon());
     endfunction
 
     function bit expecting_header();
@@ -271,6 +304,7 @@
         tick_drops++;
         void'(pending.pop_front());
       end
+      fold_latency(latency_horizon());
     endfunction
 
     function void beat(longint cycle, logic [127:0] data, logic [31:0] header);
@@ -311,6 +345,7 @@
           if (entry.last_update[i] > epoch_start) expected[i] = entry.book[i];
         epoch_start = entry.cycle;
         closing_cycle = entry.cycle;
+        latency_complete(entry.cycle, count, ((header_cycle > entry.cycle) ? header_cycle : cycle) + 2);
         if (entry.cycle > accept_cycle) begin
           accept_cycle = entry.cycle;
           accept_count = expected.size();
@@ -384,6 +419,238 @@
       last_finish = cycle;
     endfunction
 
+    // MAX_LATENCY holds the longest tick-to-complete time since the main reset
+    // or since the last write to it, whichever is later. A completion in the
+    // access cycle of a write is applied after the clear.
+    function void latency_reset(longint cycle);
+      foreach (pending[k])
+        if (pending[k].verdict != TICK_DROP)
+          add_latency_event(LATENCY_COMPLETE, 4 * (pending[k].cycle + 1) + 3, 4 * cycle + 3, 1,
+                            cycle - pending[k].cycle, 32'd0, 1);
+      fold_latency(64'h7FFF_FFFF_FFFF_FFFF);
+      latency_access_from = -1;
+      latency_events.delete();
+      latency_state.delete();
+      latency_state.push_back(span(0, 0));
+    endfunction
+
+    // A snapshot of count records is open for count cycles at least. Its
+    // header beat is offered once it is complete, and latest keeps two cycles
+    // of margin beyond that beat.
+    function void latency_complete(longint tick_cycle, int count, longint latest);
+      longint earliest = tick_cycle + ((count > 0) ? count : 1);
+      if (latest < earliest) latest = earliest;
+      add_latency_event(LATENCY_COMPLETE, 4 * earliest + 3, 4 * latest + 3, earliest - tick_cycle,
+                        latest - tick_cycle, 32'd0, 0);
+      fold_latency(latency_horizon());
+    endfunction
+
+    // An access raised in cycle raised holds back every later event until its
+    // reg_ack, so that a completion is not folded before the access it meets.
+    function void latency_begin(longint raised);
+      latency_access_from = raised;
+    endfunction
+
+    function void latency_abandon();
+      latency_access_from = -1;
+      fold_latency(latency_horizon());
+    endfunction
+
+    function void latency_clear(longint raised, longint acknowledged);
+      latency_access_from = -1;
+      add_latency_event(LATENCY_CLEAR, 4 * raised + 2, 4 * acknowledged + 2, 0, 0, 32'd0, 0);
+      fold_latency(latency_horizon());
+    endfunction
+
+    function void latency_read(longint raised, longint acknowledged, logic [31:0] value);
+      latency_access_from = -1;
+      add_latency_event(LATENCY_READ, 4 * raised, 4 * acknowledged, 0, 0, value, 0);
+      fold_latency(latency_horizon());
+    endfunction
+
+    function void add_latency_event(latency_kind_t kind, longint first, longint last, longint low, longint high,
+                                    logic [31:0] value, bit optional);
+      bse_latency_event entry = new();
+      int place = latency_events.size();
+      entry.kind = kind;
+      entry.first = first;
+      entry.last = last;
+      entry.low = low;
+      entry.high = high;
+      entry.value = value;
+      entry.optional = optional;
+      while (place > 0 && latency_events[place - 1].first > first) place--;
+      latency_events.insert(place, entry);
+    endfunction
+
+    // no event still to be learnt can come before this time
+    function longint latency_horizon();
+      longint horizon = (latency_access_from >= 0) ? 4 * latency_access_from : 64'h7FFF_FFFF_FFFF_FFFF;
+      foreach (pending[k])
+        if (pending[k].verdict != TICK_DROP && 4 * (pending[k].cycle + 1) + 3 < horizon)
+          horizon = 4 * (pending[k].cycle + 1) + 3;
+      return horizon;
+    endfunction
+
+    // fold every group of events that overlap in time and end before the horizon
+    function void fold_latency(longint horizon);
+      while (latency_events.size() > 0) begin
+        int count = 1;
+        longint last = latency_events[0].last;
+        while (count < latency_events.size() && latency_events[count].first <= last) begin
+          if (latency_events[count].last > last) last = latency_events[count].last;
+          count++;
+        end
+        if (last >= horizon) break;
+        fold_group(count);
+        repeat (count) void'(latency_events.pop_front());
+      end
+    endfunction
+
+    function span_t span(longint low, longint high);
+      span_t value;
+      value.low = low;
+      value.high = high;
+      return value;
+    endfunction
+
+    // Every order of the group's events that their times allow, with each
+    // optional completion taken or left out. The port events keep their own
+    // order, and so do the completions.
+    function void fold_group(int count);
+      bit passed;
+      int index = 0;
+      bit reported = 0;
+      if (count > 12) begin
+        error($sformatf("%0d register accesses and completions on MAX_LATENCY meet, too many to order", count));
+        latency_state.delete();
+        latency_state.push_back(span(0, 64'hFFFF_FFFF));
+        return;
+      end
+      group_result.delete();
+      foreach (group_allowed[k]) group_allowed[k].delete();
+      passed = order_group(count, 1);
+      if (!passed) begin
+        for (int k = 0; k < count; k++)
+          if (latency_events[k].kind == LATENCY_READ) begin
+            bit matched = 0;
+            foreach (group_allowed[index][s])
+              if (longint'(latency_events[k].value) >= group_allowed[index][s].low
+                  && longint'(latency_events[k].value) <= group_allowed[index][s].high) matched = 1;
+            if (!matched && group_allowed[index].size() > 0) begin
+              error($sformatf("MAX_LATENCY reads %0d in an access between cycles %0d and %0d, expected %s",
+                              latency_events[k].value, latency_events[k].first / 4, latency_events[k].last / 4,
+                              spans_text(group_allowed[index])));
+              reported = 1;
+            end
+            index++;
+          end
+        if (!reported) error("MAX_LATENCY reads that no order of the accesses and completions explains");
+        group_result.delete();
+        void'(order_group(count, 0));
+      end
+      latency_state.delete();
+      foreach (group_result[k]) begin
+        bit known = 0;
+        foreach (latency_state[j])
+          if (latency_state[j] == group_result[k]) known = 1;
+        if (!known) latency_state.push_back(group_result[k]);
+      end
+    endfunction
+
+    // the spans after the group for every order that keeps each read true, or for every order
+    function bit order_group(int count, bit strict);
+      bse_latency_event chosen [$];
+      bse_latency_event order [$];
+      int optional [$];
+      int ports = 0;
+      bit passed = 0;
+      optional.delete();
+      for (int k = 0; k < count; k++) begin
+        if (latency_events[k].kind != LATENCY_COMPLETE) ports++;
+        else if (latency_events[k].optional) optional.push_back(k);
+      end
+      for (int subset = 0; subset < (1 << optional.size()); subset++) begin
+        chosen.delete();
+        for (int k = 0; k < count; k++) begin
+          bit left_out = 0;
+          foreach (optional[j])
+            if (optional[j] == k && !subset[j]) left_out = 1;
+          if (!left_out) chosen.push_back(latency_events[k]);
+        end
+        for (int mask = 0; mask < (1 << chosen.size()); mask++) begin
+          bse_latency_event port_list [$];
+          bse_latency_event completion_list [$];
+          span_t state [$];
+          int next_port = 0;
+          int next_completion = 0;
+          int reads_done = 0;
+          bit possible = 1;
+          if ($countones(mask) != ports) continue;
+          port_list.delete();
+          completion_list.delete();
+          foreach (chosen[k])
+            if (chosen[k].kind == LATENCY_COMPLETE) completion_list.push_back(chosen[k]);
+            else port_list.push_back(chosen[k]);
+          order.delete();
+          for (int k = 0; k < chosen.size(); k++)
+            if (mask[k]) order.push_back(port_list[next_port++]);
+            else order.push_back(completion_list[next_completion++]);
+          for (int i = 0; i < order.size(); i++)
+            for (int j = i + 1; j < order.size(); j++)
+              if (order[i].first > order[j].last) possible = 0;
+          if (!possible) continue;
+
+          state = latency_state;
+          foreach (order[k]) begin
+            if (order[k].kind == LATENCY_CLEAR) begin
+              state.delete();
+              state.push_back(span(0, 0));
+            end
+            else if (order[k].kind == LATENCY_COMPLETE) begin
+              foreach (state[s]) begin
+                if (state[s].low < order[k].low) state[s].low = order[k].low;
+                if (state[s].high < order[k].high) state[s].high = order[k].high;
+              end
+            end
+            else if (strict) begin
+              longint value = longint'(order[k].value);
+              bit matched = 0;
+              foreach (state[s]) begin
+                group_allowed[reads_done].push_back(state[s]);
+                if (value >= state[s].low && value <= state[s].high) matched = 1;
+              end
+              reads_done++;
+              if (!matched) begin
+                possible = 0;
+                break;
+              end
+              state.delete();
+              state.push_back(span(value, value));
+            end
+          end
+          if (!possible) continue;
+          passed = 1;
+          foreach (state[s]) group_result.push_back(state[s]);
+        end
+      end
+      return passed;
+    endfunction
+
+    function string spans_text(span_t spans [$]);
+      string text = "";
+      foreach (spans[k]) begin
+        bit repeated = 0;
+        for (int j = 0; j < k; j++)
+          if (spans[j] == spans[k]) repeated = 1;
+        if (repeated) continue;
+        if (text != "") text = {text, " or "};
+        if (spans[k].low == spans[k].high) text = {text, $sformatf("%0d", spans[k].low)};
+        else text = {text, $sformatf("%0d to %0d", spans[k].low, spans[k].high)};
+      end
+      return text;
+    endfunction
+
     // sets holding an accepted snapshot whose last beat has not been taken;
     // snapshot n fills set n modulo 2, A first after the main reset
     function logic [1:0] undrained_sets();
