diff -ruN a/tb/b0_arbitration.svh b/tb/b0_arbitration.svh
--- a/tb/b0_arbitration.svh
+++ b/tb/b0_arbitration.svh
@@ -0,0 +1,661 @@
+  // STEPPING B0 ARBITRATION
+  // Cycle c is the cycle after edge c. A lookup accepted at edge a is eligible from cycle a and,
+  // granted in cycle g, raises AWVALID from edge g + 4.
+  localparam int BACKLOG_ABOVE = 48;
+  localparam int FILL_WAIT_LIMIT = 4;
+  localparam int FILL_SPACING = 5;
+
+  int     fill_due_offset = -1;           // from the R handshake of a walk's level-2 read to its fill's first due cycle
+  bit     log_lookups = 0;
+  longint accept_edge_of [int];           // by serial
+
+  always @(posedge core_clk) begin
+    for (int p = 0; p < 4; p++) begin
+      if (log_lookups && bin_valid[p] && bin_ready[p]) begin
+        accept_edge_of[int'(bin_data[p][31:0])] = core_edge;
+      end
+    end
+  end
+
+  // REFERENCE ARBITER
+  function automatic void reference_grants(input int lanes [$], input longint eligible [$], input bit flagged [4],
+                                           input longint fills_due [$], input int pointer,
+                                           output longint grants [$], output longint fill_writes [$]);
+    longint now;
+    longint start;
+    longint last_write;
+    int     left;
+    int     fill_next;
+    int     fill_wait;
+    int     candidate [4];
+    bit     granted_last [4];
+    bit     granted_now [4];
+    bit     due;
+    bit     flagged_waiting;
+    int     winner;
+
+    grants.delete();
+    fill_writes.delete();
+    left = lanes.size();
+    now = (fills_due.size() > 0) ? fills_due[0] : 0;
+    foreach (lanes[i]) begin
+      grants.push_back(-1);
+      if (i == 0 && fills_due.size() == 0 || eligible[i] < now) begin
+        now = eligible[i];
+      end
+    end
+    fill_next = 0;
+    fill_wait = 0;
+    last_write = now - FILL_SPACING;
+    granted_last = '{0, 0, 0, 0};
+
+    start = now;
+    while ((left > 0 || fill_next < fills_due.size()) && now < start + 100000) begin
+      for (int l = 0; l < 4; l++) begin
+        candidate[l] = -1;
+      end
+      foreach (lanes[i]) begin
+        if (grants[i] < 0 && eligible[i] <= now && candidate[lanes[i]] < 0 && !granted_last[lanes[i]]) begin
+          candidate[lanes[i]] = i;
+        end
+      end
+      due = fill_next < fills_due.size() && now >= fills_due[fill_next] && now >= last_write + FILL_SPACING;
+      flagged_waiting = 0;
+      for (int l = 0; l < 4; l++) begin
+        if (candidate[l] >= 0 && flagged[l]) begin
+          flagged_waiting = 1;
+        end
+      end
+      granted_now = '{0, 0, 0, 0};
+
+      if (due && (!flagged_waiting || fill_wait == FILL_WAIT_LIMIT)) begin
+        fill_writes.push_back(now);
+        last_write = now;
+        fill_next++;
+        fill_wait = 0;
+      end else begin
+        winner = -1;
+        for (int offset = 1; offset <= 4 && winner < 0; offset++) begin
+          if (candidate[(pointer + offset) % 4] >= 0 && (!due || flagged[(pointer + offset) % 4])) begin
+            winner = (pointer + offset) % 4;
+          end
+        end
+        if (winner >= 0) begin
+          grants[candidate[winner]] = now;
+          granted_now[winner] = 1;
+          pointer = winner;
+          left--;
+        end
+        if (due) begin
+          fill_wait++;
+        end
+      end
+
+      granted_last = granted_now;
+      now++;
+    end
+  endfunction
+
+  // LOOKUP RECORDS
+  function automatic longint accepted_at(input int serial);
+    return accept_edge_of.exists(serial) ? accept_edge_of[serial] : -1;
+  endfunction
+
+  // The latency of a write that has issued, else -1.
+  function automatic int issued_after(input int serial);
+    return sb.latency_of.exists(serial) ? int'(sb.latency_of[serial]) : -1;
+  endfunction
+
+  // Runs the reference over the listed lookups and prints the cycle trace when told to.
+  task automatic predict(input string label, input int lanes [$], input int serials [$], input bit flagged [4],
+                         input longint responses [$], input int pointer, input bit print,
+                         output longint eligible [$], output longint grants [$], output longint fill_writes [$]);
+    longint fills_due [$];
+    string  line;
+    eligible.delete();
+    foreach (serials[i]) begin
+      eligible.push_back(accepted_at(serials[i]));
+      if (eligible[i] < 0) begin
+        fail($sformatf("%s: write %0d of port %0d was never accepted", label, serials[i], lanes[i]));
+      end
+    end
+    foreach (responses[i]) begin
+      fills_due.push_back(responses[i] + longint'(fill_due_offset));
+    end
+    reference_grants(lanes, eligible, flagged, fills_due, pointer, grants, fill_writes);
+    if (print) begin
+      foreach (fills_due[i]) begin
+        $display("  %s: walk R at edge %0d, fill due from cycle %0d, reference writes it in cycle %0d", label, responses[i],
+                 fills_due[i], (i < fill_writes.size()) ? fill_writes[i] : -1);
+      end
+      foreach (serials[i]) begin
+        line = $sformatf("  %s: port %0d%s write %0d accepted at edge %0d, reference grant in cycle %0d (latency %0d), issued after %0d",
+                         label, lanes[i], flagged[lanes[i]] ? " (flagged)" : "", serials[i], eligible[i], grants[i],
+                         grants[i] + 4 - eligible[i], issued_after(serials[i]));
+        $display("%s", line);
+      end
+    end
+  endtask
+
+  // WALK RELEASED AGAINST LOOKUPS
+  // The level-2 read of a walk of miss_port in the bank is held and released, and each listed port
+  // offers its write gap cycles later. A port whose probe key is 0 looks up the walked page itself.
+  task automatic meet_fill(input int miss_port, input int bank, input logic [25:0] probe_keys [4], input logic [3:0] ports,
+                           input int gap, output logic [25:0] walk_key, output longint response, output int serials [4]);
+    logic [25:0] walk_keys [$];
+    logic [25:0] table_ppn;
+    logic [39:0] entry_address;
+    int          waited;
+    table_ppn = held_table(miss_port, 1, MAPPED, bank, walk_keys);
+    walk_key = walk_keys[0];
+    memory.hold_page[table_ppn] = 1;
+    entry_address = level2_entry_address(walk_key);
+    void'(put(miss_port, walk_key, 0, HINT_NONE));
+    waited = 0;
+    while (!memory.held_read(entry_address) && waited < 400) begin
+      cycles(1);
+      waited++;
+    end
+    check(memory.held_read(entry_address), $sformatf("meet_fill: the walk of %h never read its level-2 entry", walk_key));
+    cycles(8);
+    memory.release_page(table_ppn, 0);
+    for (int p = 0; p < 4; p++) begin
+      serials[p] = -1;
+      if (ports[p]) begin
+        serials[p] = put(p, (probe_keys[p] == '0) ? walk_key : probe_keys[p], gap);
+      end
+    end
+    cycles(gap + 40);
+    response = memory.response_cycle.exists(entry_address) ? memory.response_cycle[entry_address] : -1;
+    check(response >= 0, $sformatf("meet_fill: no R handshake for the level-2 entry of %h", walk_key));
+  endtask
+
+  // Fills the replay FIFO of a port with count writes to a page whose walk is held in the bank.
+  task automatic hold_backlog(input int port, input int count, input int bank, output logic [25:0] table_ppn);
+    logic [25:0] keys [$];
+    int          waited;
+    table_ppn = held_table(port, 1, MAPPED, bank, keys);
+    memory.hold_page[table_ppn] = 1;
+    for (int n = 0; n < count; n++) begin
+      void'(put(port, keys[0], 0, HINT_NONE));
+    end
+    waited = 0;
+    while (source.left(port) > 0 && waited < 2000) begin
+      cycles(1);
+      waited++;
+    end
+    check(source.left(port) == 0, $sformatf("backlog: port %0d did not take its %0d writes", port, count));
+    cycles(24);
+  endtask
+
+  task automatic check_revision_b0(input string label);
+    logic [31:0] data;
+    reg_read(REVISION, data);
+    check(data == 32'hB0, $sformatf("%s: REVISION reads %h, and this test checks the B0 rule", label, data));
+  endtask
+
+  // FILL DUE OFFSET
+  // The delay from a walk's R handshake to its fill is not part of the rule, so it is measured here with a
+  // lone lookup from a port without a backlog. Exactly one offset must lose one cycle to the fill.
+  task automatic fill_due_calibration();
+    logic [25:0] keys [$];
+    logic [25:0] probes [4];
+    logic [25:0] walk_key;
+    longint      response;
+    int          serials [4];
+    int          offset;
+    int          latency;
+    int          found;
+    string       line;
+    sweep_all();
+    resident_pages(2, 1, 12, keys);
+    sb.log_latency = 1;
+    log_lookups = 1;
+    found = 0;
+    line = "";
+    for (int gap = 0; gap <= 10; gap++) begin
+      probes = '{keys[gap], '0, '0, '0};
+      meet_fill(1, 1, probes, 4'b0001, gap, walk_key, response, serials);
+      offset = int'(accepted_at(serials[0]) - response);
+      latency = issued_after(serials[0]);
+      line = {line, $sformatf(" %0d:%0d", offset, latency)};
+      check(latency == 4 || latency == 5, $sformatf("fill due calibration: lookup at offset %0d took %0d cycles", offset, latency));
+      if (latency == 5) begin
+        found++;
+        fill_due_offset = offset;
+      end
+    end
+    settle("fill due calibration");
+    $display("fill_due_calibration: offset:latency of a lone lookup against a fill:%s", line);
+    if (found != 1) begin
+      fail($sformatf("fill due calibration: %0d offsets lost a cycle to the fill, expected exactly one", found));
+      fill_due_offset = -1;
+    end
+    $display("fill_due_calibration: the fill is due in the cycle %0d edges after the walk's R handshake", fill_due_offset);
+  endtask
+
+  task automatic need_fill_due_offset();
+    if (fill_due_offset < 0) begin
+      fill_due_calibration();
+    end
+  endtask
+
+  // BACKLOG OF 48 AND 49
+  // Port 0 holds exactly 48 replays and then 49. Ports 0 and 3 meet the fill of a walk of port 1 in bank 1,
+  // so at the due fill port 0 loses to it with 48 and wins with 49, and port 3 then waits behind both.
+  task automatic backlog_threshold();
+    int          errors_before;
+    logic [25:0] keys [$];
+    logic [25:0] probes [4];
+    logic [25:0] walk_key;
+    logic [25:0] table_ppn;
+    longint      response;
+    longint      eligible [$];
+    longint      grants [$];
+    longint      fill_writes [$];
+    int          serials [4];
+    int          lanes [$];
+    int          round_serials [$];
+    longint      responses [$];
+    bit          flagged [4];
+    int          counts [2] = '{48, 49};
+    int          met;
+    bit          mismatch;
+    errors_before = errors;
+    check_revision_b0("backlog_threshold");
+    need_fill_due_offset();
+    sweep_all();
+    resident_pages(2, 1, 44, keys);
+    sb.log_latency = 1;
+    log_lookups = 1;
+
+    foreach (counts[c]) begin
+      hold_backlog(0, counts[c], 3, table_ppn);
+      flagged = '{counts[c] > BACKLOG_ABOVE, 0, 0, 0};
+      met = 0;
+      for (int gap = 0; gap <= 10; gap++) begin
+        probes = '{keys[22 * c + 2 * gap], '0, '0, keys[22 * c + 2 * gap + 1]};
+        meet_fill(1, 1, probes, 4'b1001, gap, walk_key, response, serials);
+        lanes = '{0, 3};
+        round_serials = '{serials[0], serials[3]};
+        responses = '{response};
+
+        // Port 1's miss was the last lookup granted in bank 1.
+        predict("backlog", lanes, round_serials, flagged, responses, 1, 0, eligible, grants, fill_writes);
+        mismatch = 0;
+        foreach (round_serials[i]) begin
+          if (issued_after(round_serials[i]) != int'(grants[i] + 4 - eligible[i])) begin
+            mismatch = 1;
+          end
+        end
+        if (eligible[0] == response + fill_due_offset) begin
+          met++;
+          predict($sformatf("backlog_threshold %0d replays", counts[c]), lanes, round_serials, flagged, responses, 1, 1, eligible, grants,
+                  fill_writes);
+          if (counts[c] > BACKLOG_ABOVE) begin
+            check(issued_after(serials[0]) == 4,
+                  $sformatf("backlog_threshold: port 0 with %0d replays met a due fill and took %0d cycles, expected 4", counts[c], issued_after(serials[0])));
+          end else begin
+            check(issued_after(serials[0]) > 4,
+                  $sformatf("backlog_threshold: port 0 with exactly 48 replays met a due fill and took %0d cycles, so it won", issued_after(serials[0])));
+          end
+        end
+        if (mismatch) begin
+          fail($sformatf("backlog_threshold: %0d replays, offset %0d: lookups differ from the B0 rule", counts[c], eligible[0] - response));
+          predict("backlog", lanes, round_serials, flagged, responses, 1, 1, eligible, grants, fill_writes);
+        end
+      end
+      check(met > 0, $sformatf("backlog_threshold: with %0d replays no lookup met the due fill", counts[c]));
+      memory.release_page(table_ppn);
+      settle($sformatf("backlog_threshold with %0d replays", counts[c]));
+    end
+    sb.log_latency = 0;
+    $display("backlog_threshold: port 0 with 48 and then 49 replays met a fill in bank 1 at 11 offsets each, %0d bench errors",
+             errors - errors_before);
+  endtask
+
+  // FORCED FILL
+  // All four ports hold replay backlogs and stream L2 hits into bank 2, so a flagged lookup is eligible in
+  // every cycle. Four walks of port 0 in bank 2 are released during the streams, and each fill must be
+  // written in its fifth due cycle.
+  task automatic forced_fill();
+    int          errors_before;
+    logic [25:0] keys [$];
+    logic [25:0] fill_keys [4];
+    logic [25:0] fill_tables [4];
+    logic [25:0] backlog_tables [4];
+    logic [25:0] walk_keys [$];
+    logic [39:0] entry_address;
+    longint      eligible [$];
+    longint      grants [$];
+    longint      fill_writes [$];
+    longint      responses [$];
+    int          lanes [$];
+    int          serials [$];
+    bit          flagged [4] = '{1, 1, 1, 1};
+    int          mismatches;
+    int          delayed;
+    int          waited;
+    localparam int BANK = 2;
+    localparam int WRITES = 120;
+    errors_before = errors;
+    check_revision_b0("forced_fill");
+    need_fill_due_offset();
+    sweep_all();
+    resident_pages(1, BANK, 64, keys);
+    sb.log_latency = 1;
+    log_lookups = 1;
+
+    // BACKLOGS AND HELD WALKS
+    fork
+      hold_backlog(0, 50, 3, backlog_tables[0]);
+      hold_backlog(1, 50, 3, backlog_tables[1]);
+      hold_backlog(2, 50, 3, backlog_tables[2]);
+      hold_backlog(3, 50, 3, backlog_tables[3]);
+    join
+    for (int i = 0; i < 4; i++) begin
+      fill_tables[i] = held_table(0, 1, MAPPED, BANK, walk_keys);
+      fill_keys[i] = walk_keys[0];
+      memory.hold_page[fill_tables[i]] = 1;
+      void'(put(0, fill_keys[i], 0, HINT_NONE));
+    end
+    waited = 0;
+    while (!memory.held_read(level2_entry_address(fill_keys[3])) && waited < 400) begin
+      cycles(1);
+      waited++;
+    end
+    check(memory.held_read(level2_entry_address(fill_keys[3])), "forced_fill: the last held walk never read its level-2 entry");
+    cycles(8);
+
+    // STREAMS
+    for (int n = 0; n < WRITES; n++) begin
+      for (int p = 0; p < 4; p++) begin
+        lanes.push_back(p);
+        serials.push_back(put(p, keys[16 * p + n % 16]));
+      end
+    end
+    cycles(60);
+    for (int i = 0; i < 4; i++) begin
+      memory.release_page(fill_tables[i], 0);
+      cycles(100 + i);
+    end
+    while (source.left_all() > 0) begin
+      cycles(1);
+    end
+    cycles(40);
+
+    // JUDGE
+    for (int i = 0; i < 4; i++) begin
+      entry_address = level2_entry_address(fill_keys[i]);
+      responses.push_back(memory.response_cycle.exists(entry_address) ? memory.response_cycle[entry_address] : -1);
+      check(responses[i] >= 0, $sformatf("forced_fill: walk %0d never returned its level-2 entry", i));
+    end
+    predict("forced_fill", lanes, serials, flagged, responses, 0, 0, eligible, grants, fill_writes);
+    check(fill_writes.size() == 4, $sformatf("forced_fill: the reference wrote %0d of 4 fills", fill_writes.size()));
+    foreach (fill_writes[i]) begin
+      check(fill_writes[i] == responses[i] + fill_due_offset + FILL_WAIT_LIMIT,
+            $sformatf("forced_fill: the streams did not keep fill %0d waiting four cycles (written %0d cycles after due)", i,
+                      fill_writes[i] - responses[i] - fill_due_offset));
+    end
+    foreach (fill_writes[i]) begin
+      $display("  forced_fill: walk %0d R at edge %0d, fill due from cycle %0d, written by the reference in cycle %0d", i, responses[i],
+               responses[i] + fill_due_offset, fill_writes[i]);
+    end
+    mismatches = 0;
+    delayed = 0;
+    foreach (serials[i]) begin
+      if (issued_after(serials[i]) != int'(grants[i] + 4 - eligible[i])) begin
+        mismatches++;
+      end
+      if (grants[i] > eligible[i]) begin
+        delayed++;
+      end
+    end
+    if (mismatches > 0) begin
+      fail($sformatf("forced_fill: %0d of %0d lookups differ from the B0 rule", mismatches, serials.size()));
+      predict("forced_fill", lanes, serials, flagged, responses, 0, 1, eligible, grants, fill_writes);
+    end
+
+    // RELEASE
+    for (int p = 0; p < 4; p++) begin
+      memory.release_page(backlog_tables[p]);
+    end
+    settle("forced_fill backlogs");
+    sb.log_latency = 0;
+    $display("forced_fill: 4 fills under %0d lookups from four flagged ports in bank %0d, %0d lookups delayed by the reference, %0d bench errors",
+             serials.size(), BANK, delayed, errors - errors_before);
+  endtask
+
+  // SEVERAL FLAGGED LANES
+  // Ports 1 and 2 hold backlogs, and all four ports meet the fill of a walk of port 0 in bank 1, which
+  // leaves the round-robin pointer on lane 0. At the offset where all four meet the due fill, the worked
+  // case of the specification gives lanes 1, 2, 3 and 0 latencies of 4, 5, 7 and 8.
+  task automatic flagged_lanes();
+    int          errors_before;
+    logic [25:0] keys [$];
+    logic [25:0] probes [4];
+    logic [25:0] walk_key;
+    logic [25:0] backlog_tables [4];
+    longint      response;
+    longint      eligible [$];
+    longint      grants [$];
+    longint      fill_writes [$];
+    longint      responses [$];
+    int          serials [4];
+    int          lanes [$];
+    int          round_serials [$];
+    bit          flagged [4] = '{0, 1, 1, 0};
+    int          worked [4] = '{8, 4, 5, 7};
+    bit          mismatch;
+    int          met;
+    localparam int BANK = 1;
+    errors_before = errors;
+    check_revision_b0("flagged_lanes");
+    need_fill_due_offset();
+    sweep_all();
+    resident_pages(3, BANK, 48, keys);
+    sb.log_latency = 1;
+    log_lookups = 1;
+    fork
+      hold_backlog(1, 50, 3, backlog_tables[1]);
+      hold_backlog(2, 50, 3, backlog_tables[2]);
+    join
+
+    met = 0;
+    for (int gap = 0; gap <= 11; gap++) begin
+      probes = '{keys[4 * gap], keys[4 * gap + 1], keys[4 * gap + 2], keys[4 * gap + 3]};
+      meet_fill(0, BANK, probes, 4'b1111, gap, walk_key, response, serials);
+      lanes = '{0, 1, 2, 3};
+      round_serials = '{serials[0], serials[1], serials[2], serials[3]};
+      responses = '{response};
+      predict("flagged_lanes", lanes, round_serials, flagged, responses, 0, 0, eligible, grants, fill_writes);
+      mismatch = 0;
+      foreach (round_serials[i]) begin
+        if (issued_after(round_serials[i]) != int'(grants[i] + 4 - eligible[i])) begin
+          mismatch = 1;
+        end
+      end
+      if (eligible[0] == response + fill_due_offset && eligible[1] == eligible[0] && eligible[2] == eligible[0] && eligible[3] == eligible[0]) begin
+        met++;
+        for (int p = 0; p < 4; p++) begin
+          check(issued_after(serials[p]) == worked[p],
+                $sformatf("flagged_lanes: worked case, port %0d took %0d cycles, expected %0d", p, issued_after(serials[p]), worked[p]));
+        end
+        predict("flagged_lanes worked case", lanes, round_serials, flagged, responses, 0, 1, eligible, grants, fill_writes);
+      end
+      if (mismatch) begin
+        fail($sformatf("flagged_lanes: offset %0d: lookups differ from the B0 rule", eligible[0] - response));
+        predict("flagged_lanes", lanes, round_serials, flagged, responses, 0, 1, eligible, grants, fill_writes);
+      end
+      cycles(40);
+    end
+    check(met == 1, $sformatf("flagged_lanes: the worked case (all four ports at the due fill) arose %0d times, expected once", met));
+
+    memory.release_page(backlog_tables[1]);
+    memory.release_page(backlog_tables[2]);
+    settle("flagged_lanes backlogs");
+    sb.log_latency = 0;
+    $display("flagged_lanes: four lookups at 12 offsets, ports 1 and 2 flagged, against a fill in bank %0d, %0d bench errors", BANK,
+             errors - errors_before);
+  endtask
+
+  // LOOKUPS OF A DELAYED FILL'S PAGE AND SET
+  // Ports 1 and 2 hold backlogs. Port 1 looks up the page that the fill will write, port 2 another page of
+  // the same bank and set, port 3 (no backlog) the fill's page, and port 0 a plain L2 hit. A lookup of
+  // the fill's page granted before the write must miss and replay, after it must hit, and every write
+  // must reach its page's one PPN.
+  task automatic delayed_fill_lookups();
+    int          errors_before;
+    logic [25:0] keys [$];
+    logic [25:0] probes [4];
+    logic [25:0] walk_key;
+    logic [25:0] set_key;
+    logic [25:0] walk_keys [$];
+    logic [25:0] set_keys [$];
+    logic [25:0] backlog_tables [4];
+    bit          set_direct [$];
+    longint      response;
+    longint      eligible [$];
+    longint      grants [$];
+    longint      fill_writes [$];
+    longint      responses [$];
+    int          serials [4];
+    int          lanes [$];
+    int          round_serials [$];
+    bit          flagged [4] = '{0, 1, 1, 0};
+    int          expected;
+    int          observed;
+    int          rounds;
+    int          before_write;
+    int          after_write;
+    int          waited;
+    bit          bad;
+    localparam int BANK = 1;
+    localparam int SET_PAGE = 4 * 224 + BANK;        // the set that held tables use
+    errors_before = errors;
+    check_revision_b0("delayed_fill_lookups");
+    need_fill_due_offset();
+    sweep_all();
+    resident_pages(0, BANK, 12, keys);
+    sb.log_latency = 1;
+    log_lookups = 1;
+    fork
+      hold_backlog(1, 50, 3, backlog_tables[1]);
+      hold_backlog(2, 50, 3, backlog_tables[2]);
+    join
+
+    rounds = 0;
+    before_write = 0;
+    after_write = 0;
+    for (int offset = fill_due_offset - 3; offset <= fill_due_offset + 4; offset++) begin
+
+      // SET NEIGHBOUR IN THE L2
+      // Port 3 walks it, and its replay never fills a micro-TLB, so port 2 still misses its own.
+      set_key = page_at(0, {11'h0F0 + 11'(rounds), 11'(SET_PAGE)}, MAPPED);
+      set_keys.push_back(set_key);
+      void'(put(3, set_key, 0, HINT_NONE));
+      waited = 0;
+      while (sb.outstanding[3] > 0 && waited < 400) begin
+        cycles(1);
+        waited++;
+      end
+      cycles(20);
+
+      probes = '{keys[rounds], '0, set_key, '0};
+      meet_fill(0, BANK, probes, 4'b1111, (offset < 0) ? 0 : offset, walk_key, response, serials);
+      walk_keys.push_back(walk_key);
+      lanes = '{0, 1, 2, 3};
+      round_serials = '{serials[0], serials[1], serials[2], serials[3]};
+      responses = '{response};
+      predict("delayed_fill_lookups", lanes, round_serials, flagged, responses, 0, 0, eligible, grants, fill_writes);
+      bad = 0;
+      set_direct.push_back(1);
+      foreach (round_serials[i]) begin
+        expected = int'(grants[i] + 4 - eligible[i]);
+        observed = issued_after(round_serials[i]);
+        if (i == 1 || i == 3) begin
+          // The fill's own page
+          if (fill_writes.size() > 0 && grants[i] < fill_writes[0]) begin
+            before_write++;
+            if (observed >= 0 && observed <= expected) begin
+              bad = 1;
+              fail($sformatf("delayed_fill_lookups: port %0d looked up the fill's page in cycle %0d, before the write in %0d, and issued after %0d cycles as a hit",
+                             i, grants[i], fill_writes[0], observed));
+            end
+          end else begin
+            after_write++;
+            if (observed != expected) begin
+              bad = 1;
+              fail($sformatf("delayed_fill_lookups: port %0d looked up the fill's page after the write and issued after %0d cycles, expected a hit in %0d",
+                             i, observed, expected));
+            end
+          end
+        end else if (i == 2) begin
+          // A page of the same set hits on the old contents before the write, and may be evicted by it.
+          if (fill_writes.size() > 0 && grants[i] < fill_writes[0] || observed >= 0) begin
+            if (observed != expected) begin
+              bad = 1;
+              fail($sformatf("delayed_fill_lookups: port 2 looked up a page of the fill's set and issued after %0d cycles, expected %0d",
+                             observed, expected));
+            end
+          end else begin
+            set_direct[rounds] = 0;
+          end
+        end else if (observed != expected) begin
+          bad = 1;
+          fail($sformatf("delayed_fill_lookups: port 0 took %0d cycles, expected %0d", observed, expected));
+        end
+      end
+      if (bad) begin
+        predict("delayed_fill_lookups", lanes, round_serials, flagged, responses, 0, 1, eligible, grants, fill_writes);
+      end
+      rounds++;
+      cycles(60);
+    end
+
+    // RELEASE AND ACCOUNT
+    // The replays of the fill's pages wait behind the backlogs and must now reach their one PPN.
+    memory.release_page(backlog_tables[1]);
+    memory.release_page(backlog_tables[2]);
+    settle("delayed_fill_lookups backlogs");
+    foreach (walk_keys[i]) begin
+      check(memory.reads_of[level2_entry_address(walk_keys[i])] == 1,
+            $sformatf("delayed_fill_lookups: the level-2 entry of the fill's page %h was read %0d times, so a second entry walked it",
+                      walk_keys[i], memory.reads_of[level2_entry_address(walk_keys[i])]));
+    end
+    foreach (set_keys[i]) begin
+      check(memory.reads_of[level2_entry_address(set_keys[i])] == (set_direct[i] ? 1 : 2),
+            $sformatf("delayed_fill_lookups: the set neighbour %h was read %0d times, %s", set_keys[i],
+                      memory.reads_of[level2_entry_address(set_keys[i])],
+                      set_direct[i] ? "though its lookup hit" : "though its lookup missed"));
+    end
+    check(before_write > 0 && after_write > 0,
+          $sformatf("delayed_fill_lookups: %0d lookups of the fill's page before its write and %0d after, both must occur", before_write, after_write));
+    sb.log_latency = 0;
+    $display("delayed_fill_lookups: %0d rounds, %0d lookups of the fill's page granted before its write and %0d after, %0d bench errors",
+             rounds, before_write, after_write, errors - errors_before);
+  endtask
+
+  // RUN
+  // Any other name goes to the bench's own runs.
+  task automatic run_arbitration(input string name);
+    string tests [$];
+    case (name)
+      "arbitration": tests = '{"backlog_threshold", "flagged_lanes", "forced_fill", "delayed_fill_lookups"};
+      "fill_due_calibration", "backlog_threshold", "flagged_lanes", "forced_fill", "delayed_fill_lookups": tests = '{name};
+      default: begin
+        run(name);
+        return;
+      end
+    endcase
+    bring_up(16'h000F, 0);
+    foreach (tests[i]) begin
+      case (tests[i])
+        "fill_due_calibration": fill_due_calibration();
+        "backlog_threshold": backlog_threshold();
+        "flagged_lanes": flagged_lanes();
+        "forced_fill": forced_fill();
+        default: delayed_fill_lookups();
+      endcase
+    end
+  endtask
diff -ruN a/tb/backstay_mmu_tb.sv b/tb/backstay_mmu_tb.sv
--- a/tb/backstay_mmu_tb.sv
+++ b/tb/backstay_mmu_tb.sv
@@ -3445,10 +3445,12 @@
     @(negedge fabric_clk);
     fabric_rst_n = 1'b1;
 
-    run(test);
+    run_arbitration(test);
     finish_run();
   end
 
+  `include "b0_arbitration.svh"
+
   task automatic finish_run();
     int total;
     cycles(20);
