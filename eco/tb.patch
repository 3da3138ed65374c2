--- a/tb/keady_dmc_tb.sv
+++ b/tb/keady_dmc_tb.sv
@@ -20,6 +20,7 @@
   localparam realtime CTL_PERIOD = 7.5;
   localparam realtime FAB_PERIOD = 10.0;
   localparam int WATCHDOG_NS = 3_000_000;
+  localparam int REGS_WATCHDOG_NS = 8_000_000;
 
   // a read cut off by a ctl reset may still be answered, but only within this many fab_clk cycles of the fourth edge
   localparam int CUT_OFF_CYCLES = 12;
@@ -1271,7 +1272,7 @@
     while (reference.outstanding_reads() > 0)
       @(posedge fab_clk);
     limit = fab_cycle + 32;
-    expected = {16'(reference.uncorrectable_lines), 16'(reference.corrected_lines)};
+    expected = {saturated(reference.uncorrectable_lines), saturated(reference.corrected_lines)};
     register_read(ERR_COUNT, data);
     while (data != expected && fab_cycle < limit)
       register_read(ERR_COUNT, data);
@@ -1378,7 +1379,7 @@
 
     register_write(ERR_COUNT, 32'h1234_5678);
     wait_error_snapshot();
-    expect_register(ERR_COUNT, 32'hffff_ffff, 0, "any write clears the counts");
+    expect_register(ERR_COUNT, 32'hffff_ffff, 0, "a word write clears both counts");
 
     // random single and double errors under random traffic
     reference.corrected_lines = 0;
@@ -1551,7 +1552,7 @@
   task automatic test_regs();
     logic [31:0] data;
     logic [31:0] status;
-    check_reset_value(ID, 32'h4B44_0100, "ID");
+    check_reset_value(ID, 32'h4B44_0101, "ID");
     check_reset_value(CTRL, 0, "CTRL");
     check_reset_value(TIMING0, TIMING0_RESET, "TIMING0");
     check_reset_value(TIMING1, TIMING1_RESET, "TIMING1");
@@ -1576,7 +1577,7 @@
     ignored_transfer(2'b00, INT_ENABLE, 32'h7);
     ignored_transfer(2'b01, INT_ENABLE, 32'h7);
     check_reset_value(INT_ENABLE, 0, "INT_ENABLE after IDLE and BUSY writes");
-    check_reset_value(ID, 32'h4B44_0100, "ID after a write");
+    check_reset_value(ID, 32'h4B44_0101, "ID after a write");
     check_reset_value(SCRUB_ADDR, 0, "SCRUB_ADDR after a write");
 
     register_write(TIMING0, 32'hffff_ffff);
@@ -1644,6 +1645,473 @@
     read_backpressure = 0;
     request_gaps = 0;
     data_gaps = 0;
+    error_count_cases();
+  endtask
+
+  // error counts, cleared by field
+
+  typedef struct {
+    bit          placed;
+    longint      clear_edge;
+    logic [31:0] prior;
+    logic [31:0] on_edge;
+    logic [31:0] later;
+  } clear_trace_t;
+
+  logic [25:0] error_lines [16];
+  bit error_stream_stop = 0;
+
+  function automatic logic [15:0] saturated(int count);
+    return count > 32'hffff ? 16'hffff : 16'(count);
+  endfunction
+
+  // bit 0 for CORRECTED, bit 1 for UNCORRECTABLE
+  function automatic logic [1:0] cleared_fields(logic [11:0] address, logic [2:0] size);
+    if (size == 3'd2)
+      return 2'b11;
+    return address[1] ? 2'b10 : 2'b01;
+  endfunction
+
+  function automatic int reference_count(int field);
+    return field == 0 ? reference.corrected_lines : reference.uncorrectable_lines;
+  endfunction
+
+  function automatic void set_reference_count(int field, int count);
+    if (field == 0)
+      reference.corrected_lines = count;
+    else
+      reference.uncorrectable_lines = count;
+  endfunction
+
+  function automatic string field_name(int field);
+    return field == 0 ? "CORRECTED" : "UNCORRECTABLE";
+  endfunction
+
+  function automatic string size_name(logic [2:0] size);
+    return size == 3'd0 ? "byte" : size == 3'd1 ? "halfword" : "word";
+  endfunction
+
+  // even lines hold a correctable error and odd lines an uncorrectable one, each bank twice
+  task automatic prepare_error_lines();
+    for (int i = 0; i < 16; i++) begin
+      error_lines[i] = pool[400 + i];
+      write_line_of(error_lines[i], i % 4, random_line(), 32'hffff_ffff);
+    end
+    wait_drained(4000);
+    for (int i = 0; i < 16; i++)
+      inject_error(error_lines[i], i % 8, i % 2 == 0 ? 40'h00_0000_0001 << (2 * i) : 40'h00_0000_0003 << (2 * i));
+  endtask
+
+  // kind 1 reads correctable lines, 2 uncorrectable ones and 3 both in turn, and a count of 0 reads until stopped
+  task automatic error_reads(int count, int kinds);
+    for (int i = 0; count == 0 ? !error_stream_stop : i < count; i++) begin
+      int index;
+      index = kinds == 3 ? i % 16 : 2 * (i % 8) + (kinds == 2 ? 1 : 0);
+      read_line_of(error_lines[index], i % 4);
+    end
+  endtask
+
+  task automatic address_phase(bit write, logic [11:0] address, logic [2:0] size);
+    ahb_hsel = 1;
+    ahb_htrans = 2'b10;
+    ahb_haddr = address;
+    ahb_hwrite = write;
+    ahb_hsize = size;
+  endtask
+
+  // ERR_COUNT is read back to back, one read a cycle, and a read returns the counts as the edge that ended its
+  // address phase left them, so each snapshot shows on its own edge. The snapshot spacing repeats every three
+  // snapshots, as the clock phases do, so four in a row predict the next ones. The write's data phase then ends
+  // offset edges after a predicted snapshot.
+  task automatic clear_against_snapshot(logic [11:0] address, logic [2:0] size, logic [31:0] data, int offset,
+                                        output clear_trace_t result);
+    logic [31:0] counts [longint];
+    longint changes [$];
+    longint anchors [3];
+    longint cadence;
+    longint target;
+    longint edge_number;
+    longint data_edge;
+    logic [31:0] value;
+    bit ready;
+    bit response;
+    bit address_read;
+    bit address_write;
+    bit data_read;
+    bit data_write;
+    bit issuing;
+
+    result = '{placed: 0, clear_edge: -10, prior: '0, on_edge: '0, later: '0};
+    target = -1;
+    cadence = 0;
+    data_read = 0;
+    data_write = 0;
+    issuing = 1;
+    while (ahb_busy)
+      @(posedge fab_clk);
+    ahb_busy = 1;
+    @(posedge fab_clk);
+    #1;
+    address_phase(0, ERR_COUNT, 3'd2);
+    address_read = 1;
+    address_write = 0;
+
+    for (int cycle = 0; cycle < 800 && (issuing || data_read || data_write); cycle++) begin
+      @(posedge fab_clk);
+      ready = ahb_hreadyout;
+      response = ahb_hresp;
+      value = ahb_hrdata;
+      #1;
+      edge_number = fab_cycle;
+      if ((data_read || data_write) && (!ready || response)) begin
+        fail($sformatf("ERR_COUNT %s got a wait state or an ERROR response", data_write ? "write" : "read"));
+        break;
+      end
+      if (data_read) begin
+        counts[data_edge] = value;
+        if (counts.exists(data_edge - 1) && counts[data_edge - 1] != value && data_edge != result.clear_edge)
+          changes.push_back(data_edge);
+      end
+
+      // the address phase that ended on this edge moves to its data phase
+      data_read = address_read;
+      data_write = address_write;
+      data_edge = edge_number;
+      ahb_hwdata = data_write ? data : $urandom;
+
+      // learn the cadence from four snapshots in a row
+      if (target < 0 && changes.size() >= 4) begin
+        int n;
+        bit steady;
+        n = changes.size();
+        steady = 1;
+        for (int k = n - 3; k < n; k++)
+          if (changes[k] - changes[k - 1] < 8 || changes[k] - changes[k - 1] > 24)
+            steady = 0;
+        if (steady) begin
+          for (int k = 0; k < 3; k++)
+            anchors[k] = changes[n - 4 + k];
+          cadence = changes[n - 1] - changes[n - 4];
+          target = changes[n - 1];
+          while (target < edge_number + 4) begin
+            longint next;
+            next = -1;
+            for (int k = 0; k < 3; k++)
+              for (longint e = anchors[k]; e <= target + 24; e += cadence)
+                if (e > target && (next < 0 || e < next))
+                  next = e;
+            target = next;
+          end
+          result.clear_edge = target + offset;
+        end
+      end
+
+      // next address phase, which ends on the following edge
+      address_read = 0;
+      address_write = 0;
+      if (target >= 0 && edge_number + 1 > target + 40)
+        issuing = 0;
+      if (!issuing) begin
+        ahb_hsel = 0;
+        ahb_htrans = 2'b00;
+      end
+      else if (target >= 0 && edge_number + 2 == result.clear_edge) begin
+        address_phase(1, address, size);
+        address_write = 1;
+      end
+      else begin
+        address_phase(0, ERR_COUNT, 3'd2);
+        address_read = 1;
+      end
+    end
+    ahb_hsel = 0;
+    ahb_htrans = 2'b00;
+    ahb_busy = 0;
+
+    if (target < 0 || !counts.exists(result.clear_edge - 2) || !counts.exists(result.clear_edge) ||
+        !counts.exists(result.clear_edge + 1))
+      return;
+    result.placed = 1;
+    result.prior = counts[result.clear_edge - 2];
+    result.on_edge = counts[result.clear_edge];
+    result.later = counts[result.clear_edge + 1];
+
+    // after the cadence was learned the counts change only on snapshot edges, and on the clearing edge
+    foreach (counts[e]) begin
+      bit on_grid;
+      if (e <= anchors[0] || e == result.clear_edge || !counts.exists(e - 1) || counts[e - 1] == counts[e])
+        continue;
+      on_grid = 0;
+      for (int k = 0; k < 3; k++)
+        if ((e - anchors[k]) % cadence == 0)
+          on_grid = 1;
+      if (!on_grid)
+        fail($sformatf("ERR_COUNT changed from 0x%08h to 0x%08h on fab_clk edge %0d, between snapshots",
+                       counts[e - 1], counts[e], e));
+    end
+  endtask
+
+  // The snapshot falls one edge before the clearing edge for offset 1, on it for 0 and one edge after it for -1.
+  // The case is tried again when that snapshot brought errors of one kind only.
+  task automatic clear_case(logic [11:0] address, logic [2:0] size, int offset);
+    logic [1:0] cleared;
+    string what;
+    bit covered;
+    cleared = cleared_fields(address, size);
+    if (offset > 0)
+      what = "one edge before";
+    else if (offset == 0)
+      what = "on";
+    else
+      what = "one edge after";
+    what = $sformatf("%s write to 0x%03h, snapshot %s the clearing edge", size_name(size), address, what);
+    covered = 0;
+    for (int attempt = 0; attempt < 4 && !covered; attempt++) begin
+      clear_trace_t trace;
+      logic [31:0] counts;
+      int errors_before;
+      errors_before = errors;
+      error_stream_stop = 0;
+      fork
+        error_reads(0, 3);
+        begin
+          clear_against_snapshot(address, size, $urandom, offset, trace);
+          error_stream_stop = 1;
+        end
+      join
+      wait_drained(4000);
+      wait_error_snapshot();
+      register_read(ERR_COUNT, counts);
+      if (!trace.placed) begin
+        $display("%s: no steady snapshot cadence seen, tried again", what);
+        set_reference_count(0, counts[15:0]);
+        set_reference_count(1, counts[31:16]);
+        continue;
+      end
+      covered = 1;
+      $display("%s: 0x%08h two edges before, 0x%08h after, 0x%08h a cycle later, 0x%08h at the end", what,
+               trace.prior, trace.on_edge, trace.later, counts);
+
+      for (int field = 0; field < 2; field++) begin
+        logic [15:0] prior;
+        logic [15:0] on_edge;
+        logic [15:0] later;
+        logic [15:0] final_count;
+        int total;
+        prior = trace.prior[16 * field +: 16];
+        on_edge = trace.on_edge[16 * field +: 16];
+        later = trace.later[16 * field +: 16];
+        final_count = counts[16 * field +: 16];
+        total = reference_count(field);
+        if (cleared[field]) begin
+          if ((offset != 0 && on_edge != 0) || (offset > 0 && later != 0) || (offset == 0 && later != on_edge))
+            fail($sformatf("%s: %s reads 0x%04h after the write and 0x%04h a cycle later, from 0x%04h", what,
+                           field_name(field), on_edge, later, prior));
+          if (offset == 0 && on_edge == 0 || offset < 0 && later == 0)
+            covered = 0;
+
+          // a saturated count hides how many errors came before the edge, so only a bound is checked
+          if (prior == 16'hffff || offset > 0) begin
+            if (prior != 16'hffff && total - prior - final_count <= 0)
+              covered = 0;
+            if (final_count < on_edge || final_count > 16'h00ff)
+              fail($sformatf("%s: %s reads 0x%04h once the errors are counted, 0x%04h after the write", what,
+                             field_name(field), final_count, on_edge));
+            set_reference_count(field, final_count);
+          end
+          else begin
+            set_reference_count(field, total - prior);
+            if (final_count != saturated(total - prior))
+              fail($sformatf("%s: %s reads 0x%04h once the errors are counted, expected 0x%04h (0x%04h counted, 0x%04h before the edge)",
+                             what, field_name(field), final_count, saturated(total - prior), saturated(total), prior));
+          end
+        end
+        else begin
+          if (prior == 16'hffff) begin
+            if (on_edge != prior || later != prior || final_count != 16'hffff)
+              fail($sformatf("%s: saturated %s reads 0x%04h, 0x%04h and 0x%04h", what, field_name(field), on_edge,
+                             later, final_count));
+          end
+          else begin
+            if ((offset < 0 && on_edge != prior) || on_edge < prior || (offset >= 0 && later != on_edge) || later < on_edge)
+              fail($sformatf("%s: %s left to run reads 0x%04h before, 0x%04h after the write and 0x%04h a cycle later",
+                             what, field_name(field), prior, on_edge, later));
+            if (offset >= 0 ? on_edge == prior : later == on_edge)
+              covered = 0;
+          end
+          if (final_count != saturated(total))
+            fail($sformatf("%s: %s reads 0x%04h once the errors are counted, expected 0x%04h", what, field_name(field),
+                           final_count, saturated(total)));
+        end
+      end
+      if (errors != errors_before)
+        break;
+      if (!covered)
+        $display("%s: the snapshot brought errors of one kind only, tried again", what);
+    end
+    if (!covered)
+      fail($sformatf("%s: no snapshot with errors of both kinds in four tries", what));
+  endtask
+
+  task automatic error_count_cases();
+    logic [11:0] address;
+    logic [2:0] size;
+    prepare_error_lines();
+    wait_error_snapshot();
+    register_write(ERR_COUNT, $urandom);
+    reference.corrected_lines = 0;
+    reference.uncorrectable_lines = 0;
+    expect_counts_soon("ERR_COUNT cleared by a word write");
+
+    // each size and lane, snapshot before, on and after
+    for (int i = 0; i < 7; i++) begin
+      size = i < 4 ? 3'd0 : i < 6 ? 3'd1 : 3'd2;
+      address = ERR_COUNT + (i < 4 ? 12'(i) : i < 6 ? 12'(2 * (i - 4)) : 12'd0);
+      for (int offset = 1; offset >= -1; offset--)
+        clear_case(address, size, offset);
+    end
+    clear_side_effects();
+    saturation_cases();
+  endtask
+
+  // ERR_ADDR, INT_STATUS and fab_irq across clears
+  task automatic clear_side_effects();
+    logic [31:0] error_address;
+    logic [31:0] status;
+    logic [31:0] enable;
+    register_read(ERR_ADDR, error_address);
+    register_read(INT_STATUS, status);
+    register_read(INT_ENABLE, enable);
+    if (status[1:0] != 2'b11 || !fab_irq)
+      fail($sformatf("INT_STATUS 0x%08h and fab_irq %0d after errors of both kinds", status, fab_irq));
+    for (int round = 0; round < 2; round++) begin
+      for (int i = 0; i < 7; i++) begin
+        byte_write(ERR_COUNT + (i < 4 ? 12'(i) : i < 6 ? 12'(2 * (i - 4)) : 12'd0), i < 4 ? 3'd0 : i < 6 ? 3'd1 : 3'd2,
+                   $urandom);
+        expect_register(ERR_ADDR, 32'hffff_ffff, error_address, "ERR_ADDR after a clear of ERR_COUNT");
+        expect_register(INT_STATUS, 32'hffff_ffff, status, "INT_STATUS after a clear of ERR_COUNT");
+        if (fab_irq != |(status & enable))
+          fail($sformatf("fab_irq %0d after a clear of ERR_COUNT, with INT_STATUS 0x%08h", fab_irq, status));
+      end
+      reference.corrected_lines = 0;
+      reference.uncorrectable_lines = 0;
+      expect_counts_soon("ERR_COUNT after clears of each size");
+      register_write(INT_STATUS, 32'h3);
+      status = status & ~32'h3;
+    end
+
+    read_line_of(error_lines[0], 0);
+    read_line_of(error_lines[5], 1);
+    expect_counts_soon("errors counted after clears");
+    wait_drained(4000);
+    expect_register(INT_STATUS, 32'h3, 32'h3, "errors after a clear raise both interrupts");
+    expect_register(ERR_ADDR, 32'hffff_ffff, {1'b0, error_lines[5], 3'b000, 2'd1}, "uncorrectable line after a clear");
+    if (!fab_irq)
+      fail("fab_irq low after errors that followed a clear");
+  endtask
+
+  // one count to 0xFFFE, 0xFFFF and past it
+  task automatic saturate(int field);
+    error_reads(16'hfffe - reference_count(field), field + 1);
+    wait_drained(4000);
+    expect_counts_soon($sformatf("%s one short of saturation", field_name(field)));
+    error_reads(1, field + 1);
+    error_reads(1, 2 - field);
+    wait_drained(4000);
+    expect_counts_soon($sformatf("%s saturated", field_name(field)));
+    error_reads(40, 3);
+    wait_drained(4000);
+    expect_counts_soon($sformatf("%s past saturation", field_name(field)));
+  endtask
+
+  task automatic saturation_cases();
+    saturate(0);
+    clear_case(ERR_COUNT + 12'd2, 3'd1, 0);
+    clear_case(ERR_COUNT + 12'd1, 3'd0, 0);
+    saturate(1);
+    clear_case(ERR_COUNT, 3'd0, 0);
+    clear_case(ERR_COUNT, 3'd2, 0);
+    expect_counts_soon("counting again after clears of saturated counts");
+  endtask
+
+  // clear on a given edge, then read
+  task automatic clear_and_read(logic [11:0] address, logic [2:0] size, int edge_index, output logic [31:0] counts);
+    while (ahb_busy)
+      @(posedge fab_clk);
+    ahb_busy = 1;
+    repeat (edge_index) @(posedge fab_clk);
+    #1;
+    address_phase(1, address, size);
+    @(posedge fab_clk);
+    #1;
+    ahb_hwdata = $urandom;
+    address_phase(0, ERR_COUNT, 3'd2);
+    @(posedge fab_clk);
+    if (!ahb_hreadyout || ahb_hresp)
+      fail("write of ERR_COUNT right after a reset did not end with OKAY and no wait state");
+    #1;
+    ahb_hsel = 0;
+    ahb_htrans = 2'b00;
+    @(posedge fab_clk);
+    counts = ahb_hrdata;
+    if (!ahb_hreadyout || ahb_hresp)
+      fail("read of ERR_COUNT right after a reset did not end with OKAY and no wait state");
+    ahb_busy = 0;
+  endtask
+
+  // The clear's address phase ends on the first to fourth fab_clk edge after the release, because the release
+  // inside the block follows a synchronizer. A fab reset has already cleared the counts, and a ctl reset keeps them.
+  task automatic clears_after_resets(bit ctl, bit fab);
+    logic [11:0] addresses [4] = '{ERR_COUNT + 12'd1, ERR_COUNT + 12'd2, ERR_COUNT, ERR_COUNT + 12'd3};
+    logic [2:0] sizes [4] = '{3'd0, 3'd1, 3'd2, 3'd0};
+    for (int round = 0; round < 4; round++) begin
+      logic [1:0] cleared;
+      logic [31:0] kept;
+      logic [31:0] counts;
+      string what;
+      if (ctl && fab)
+        what = "ctl and fab";
+      else if (ctl)
+        what = "ctl";
+      else
+        what = "fab";
+      what = $sformatf("%s write to 0x%03h on fab_clk edge %0d after the %s reset", size_name(sizes[round]),
+                       addresses[round], round + 1, what);
+      cleared = cleared_fields(addresses[round], sizes[round]);
+      prepare_error_lines();
+      wait_error_snapshot();
+      register_write(ERR_COUNT, $urandom);
+      reference.corrected_lines = 0;
+      reference.uncorrectable_lines = 0;
+      for (int i = 0; i < 3 + round; i++)
+        read_line_of(error_lines[i], i % 4);
+      expect_counts_soon($sformatf("errors ahead of reset %0d", round));
+      wait_drained(4000);
+
+      @(posedge fab_clk);
+      #3.3ns;
+      reset_domains(ctl, fab, ctl && fab, 100);
+      clear_and_read(addresses[round], sizes[round], round, counts);
+      kept = fab ? 32'h0 : {saturated(reference.uncorrectable_lines), saturated(reference.corrected_lines)};
+      kept = kept & ~{{16{cleared[1]}}, {16{cleared[0]}}};
+      $display("%s: ERR_COUNT 0x%08h", what, counts);
+      if (counts != kept)
+        fail($sformatf("%s: ERR_COUNT reads 0x%08h directly after, expected 0x%08h", what, counts, kept));
+      if (fab || cleared[0])
+        reference.corrected_lines = 0;
+      if (fab || cleared[1])
+        reference.uncorrectable_lines = 0;
+      settle_after_reset(fab, ctl);
+      expect_counts_soon($sformatf("%s, once settled", what));
+      wait_error_snapshot();
+      expect_counts_soon($sformatf("%s, snapshots later", what));
+
+      prepare_error_lines();
+      read_line_of(error_lines[0], 0);
+      read_line_of(error_lines[1], 1);
+      expect_counts_soon($sformatf("errors after the %s", what));
+      wait_drained(4000);
+    end
   endtask
 
   // resets
@@ -1828,6 +2296,7 @@
     stop_traffic();
     wait_drained(20000);
     short_refresh_across_ctl_reset();
+    clears_after_resets(1, 0);
   endtask
 
   // a ctl reset alone must not bring back the default TREFI: the DRAM model counts a REF due every
@@ -1897,6 +2366,7 @@
     stop_traffic();
     wait_drained(20000);
     scrub_across_fab_reset();
+    clears_after_resets(0, 1);
   endtask
 
   // A scrub that falls due while fab_rst_n is low is chosen in the first cycle after the link hold. The lines
@@ -1958,6 +2428,7 @@
     end
     stop_traffic();
     wait_drained(20000);
+    clears_after_resets(1, 1);
   endtask
 
   // test mode with scan_en at 0, every domain on scan_clk
@@ -1965,7 +2436,7 @@
   task automatic test_testmode();
     start_controller(TIMING0_RESET, TIMING1_RESET, TIMING2_RESET, SCRUB_RESET, 0);
     wait_initialized();
-    check_reset_value(ID, 32'h4B44_0100, "ID in test mode");
+    check_reset_value(ID, 32'h4B44_0101, "ID in test mode");
     for (int i = 0; i < 8; i++)
       write_line_of(pool[i], i % 4, random_line(), i % 3 == 0 ? random_strobe() : 32'hffff_ffff);
     for (int i = 0; i < 8; i++)
@@ -2032,8 +2503,10 @@
     $finish;
   endtask
 
+  // the regs run counts each kind of error past saturation, which takes over 5 ms
   initial begin
-    #(WATCHDOG_NS * 1ns);
+    #1ns;
+    #((test_name == "regs" ? REGS_WATCHDOG_NS : WATCHDOG_NS) * 1ns - 1ns);
     fail($sformatf("watchdog expired with %0d reads and %0d writes outstanding, %0d requests waiting, request offered %0d, ready %0d",
                    reference.outstanding_reads(), reference.outstanding_writes(), request_queue.size(), offering, fab_req_ready));
     $display("BENCH FAIL (watchdog)");
