// ============================================================================
// saltarello_trg_tb.sv : self-checking testbench of the trigger block
// ============================================================================

`timescale 1ns/1ps

module saltarello_trg_tb;

  // ==========================================================================
  // Command codes, shared with model/trg_cases.py
  // ==========================================================================

  localparam bit [7:0] OP_END          = 8'h00;
  localparam bit [7:0] OP_WRITE        = 8'h01;
  localparam bit [7:0] OP_READ         = 8'h02;
  localparam bit [7:0] OP_READ_RANGE   = 8'h03;
  localparam bit [7:0] OP_WAIT_SYNC    = 8'h04;
  localparam bit [7:0] OP_RELEASE      = 8'h05;
  localparam bit [7:0] OP_WAIT_CYCLE   = 8'h06;
  localparam bit [7:0] OP_DEADLINE     = 8'h07;
  localparam bit [7:0] OP_WAIT_WALK    = 8'h08;
  localparam bit [7:0] OP_READ_REC     = 8'h09;
  localparam bit [7:0] OP_READ_REC_LO  = 8'h0A;
  localparam bit [7:0] OP_READ_REC_HI  = 8'h0B;
  localparam bit [7:0] OP_DELAY        = 8'h0C;
  localparam bit [7:0] OP_MARK         = 8'h0D;
  localparam bit [7:0] OP_READ_MARKS   = 8'h0E;
  localparam bit [7:0] OP_READ_STAMP   = 8'h0F;
  localparam bit [7:0] OP_COUNT_START  = 8'h10;
  localparam bit [7:0] OP_READ_EDGES   = 8'h11;
  localparam bit [7:0] OP_FIGURES      = 8'h12;
  localparam bit [7:0] OP_RESET        = 8'h13;
  localparam bit [7:0] OP_REQ_START    = 8'h14;
  localparam bit [7:0] OP_XFER_RESET   = 8'h15;
  localparam bit [7:0] OP_MEASURE_XFER = 8'h16;
  localparam bit [7:0] OP_WATCHDOG     = 8'h17;
  localparam bit [7:0] OP_HELD_RESET   = 8'h18;
  localparam bit [7:0] OP_SPAN         = 8'h19;

  localparam bit [7:0] FLAG_SYNC = 8'h01;
  localparam bit [7:0] FLAG_END  = 8'h04;

  localparam realtime SMP_DRIVE = 0.1;
  localparam realtime REG_DRIVE = 0.5;

  localparam int LATENCY        = 13;
  localparam int SETTLE_CYCLES  = 24;
  localparam int ACK_TIMEOUT    = 4000;
  localparam int STAMP_SLACK    = 16;
  localparam int STAMP_EDGE     = 7;
  localparam int RESET_QUIET    = 6;
  localparam int MAX_ERRORS     = 5;
  localparam bit [31:0] NO_RECORD = 32'hFFFF_FFFF;

  localparam bit [15:0] REC_LO_ADDR   = 16'h0030;
  localparam bit [15:0] REC_HI_ADDR   = 16'h0034;
  localparam bit [15:0] STAMP_LO_ADDR = 16'h0020;
  localparam bit [15:0] STAMP_HI_ADDR = 16'h0024;
  localparam bit [11:0] STATUS_OFFSET = 12'h040;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk_smp;
  logic         rst_smp_n;
  logic [3:0]   smp_valid;
  logic [511:0] smp_data;
  logic         trg_arm;
  logic         trg_holdoff;
  logic         trg_rec_valid;
  logic [63:0]  trg_rec_data;
  logic         clk_reg;
  logic         rst_reg_n;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  saltarello_trg dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .trg_arm       (trg_arm),
    .trg_holdoff   (trg_holdoff),
    .trg_rec_valid (trg_rec_valid),
    .trg_rec_data  (trg_rec_data),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime smp_period = 0.941;
  realtime reg_period = 5.0;
  realtime smp_high;

  // Register clock phase, away from every sample clock edge
  realtime reg_start = 1.337;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      smp_period = period;
    end
    smp_high = $floor(smp_period * 500.0) / 1000.0;
    clk_smp = 1'b0;
    clk_reg = 1'b0;
  end

  always begin
    #(smp_period - smp_high) clk_smp = 1'b1;
    #(smp_high) clk_smp = 1'b0;
  end

  initial begin
    #(reg_start);
    forever begin
      clk_reg = 1'b1;
      #(reg_period / 2.0);
      clk_reg = 1'b0;
      #(reg_period / 2.0);
    end
  end

  // Sample clock cycle count: readers at a rising edge see the edges before it
  int unsigned cycle_count = 0;

  always @(posedge clk_smp) begin
    cycle_count <= cycle_count + 1;
  end

  // ==========================================================================
  // Test files
  // ==========================================================================

  bit [127:0] pattern_mem [0:4095];
  bit [95:0]  stim_mem    [0:16383];
  bit [159:0] cmd_mem     [0:8191];
  bit [63:0]  rec_mem     [0:8191];

  string test_name;
  int    seed;
  int    rec_total;

  initial begin
    string base;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
    end
    base = (test_name == "random") ? $sformatf("random_s%0d", seed) : test_name;
    $readmemh({"tests/cases/", base, ".pat.hex"}, pattern_mem);
    $readmemh({"tests/cases/", base, ".stim.hex"}, stim_mem);
    $readmemh({"tests/cases/", base, ".cmd.hex"}, cmd_mem);
    $readmemh({"tests/cases/", base, ".rec.hex"}, rec_mem);
    rec_total = 0;
    while (rec_mem[rec_total] != 64'hFFFF_FFFF_FFFF_FFFF) begin
      rec_total++;
      if (rec_total > 8190) begin
        fail("record file has no end marker");
        break;
      end
    end
    if (cmd_mem[0][159:152] != OP_WATCHDOG || stim_mem[0][95:80] == 0) begin
      $display("BENCH FAIL no test files for %s under tests/cases", base);
      $finish;
    end
    $display("test %s: %0d expected records", base, rec_total);
  end

  // ==========================================================================
  // Failures
  // ==========================================================================

  int    errors = 0;
  string activity = "";

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, %0t ps%s)", message, cycle_count, $realtime,
             activity);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // ==========================================================================
  // Resets and epochs
  // ==========================================================================

  int          epoch = 0;
  int unsigned release_cycle [0:255];
  int unsigned stamp_base [0:255];
  bit          base_known [0:255];
  realtime     smp_fall_time = 0.0;
  realtime     smp_rise_time = -1.0;
  bit          smp_ever_released = 0;
  bit          reg_ever_released = 0;

  initial begin
    rst_smp_n = 1'b0;
    rst_reg_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    foreach (base_known[number]) begin
      base_known[number] = 1'b0;
    end
  end

  task automatic note_smp_release();
    smp_rise_time = $realtime;
    smp_ever_released = 1'b1;
    fork
      begin
        int number;
        number = epoch;
        @(posedge clk_smp);
        release_cycle[number] = cycle_count;
      end
    join_none
  endtask

  // ==========================================================================
  // Stimulus stream
  // ==========================================================================

  int unsigned driven = 0;
  int unsigned bus_of [0:65535];
  bit          stalled = 1'b0;
  bit          release_stream = 1'b0;
  int unsigned stall_cycles = 0;
  longint unsigned valid_cycles = 0;

  task automatic drive(input bit [95:0] word);
    for (int channel = 0; channel < 4; channel++) begin
      smp_data[128 * channel +: 128] = pattern_mem[word[16 * channel +: 12]];
    end
    smp_valid = word[71:68];
    trg_arm = word[67];
    trg_holdoff = word[66];
  endtask

  initial begin : stream
    int unsigned line;
    bit [95:0] word;
    smp_valid = 4'h0;
    smp_data = '0;
    trg_arm = 1'b0;
    trg_holdoff = 1'b0;
    line = 0;
    forever begin
      word = stim_mem[line];
      if (word[95:80] == 0) begin
        fail($sformatf("stimulus line %0d is empty", line));
        $finish;
      end
      for (int count = 0; count < int'(word[95:80]); count++) begin
        @(posedge clk_smp);
        #(SMP_DRIVE);
        drive(word);
        bus_of[driven] = cycle_count;
        driven++;
        for (int channel = 0; channel < 4; channel++) begin
          valid_cycles += word[68 + channel];
        end
      end
      if ((word[79:72] & FLAG_SYNC) != 0) begin
        stall_cycles = 0;
        stalled = 1'b1;
        while (!release_stream) begin
          @(posedge clk_smp);
          stall_cycles++;
          for (int channel = 0; channel < 4; channel++) begin
            valid_cycles += word[68 + channel];
          end
        end
        release_stream = 1'b0;
        stalled = 1'b0;
      end
      line++;
    end
  end

  // ==========================================================================
  // Record monitor
  // ==========================================================================

  int rec_next = 0;
  int max_latency = 0;
  int records_seen = 0;

  function automatic bit [63:0] expected_record(input int number, output bit known);
    bit [63:0] entry;
    int unsigned model_cycle;
    int number_epoch;
    bit [47:0] stamp;
    entry = rec_mem[number];
    model_cycle = entry[63:32];
    number_epoch = entry[15:8];
    known = base_known[number_epoch];
    stamp = 48'(bus_of[model_cycle] - stamp_base[number_epoch]);
    return {entry[31:16], stamp};
  endfunction

  task automatic check_record(input bit [63:0] data);
    bit [63:0] entry;
    int unsigned model_cycle;
    int latency;
    int number_epoch;
    int unsigned base;
    while (rec_next < rec_total && rec_mem[rec_next][0] &&
           rec_mem[rec_next][31:16] != data[63:48]) begin
      rec_next++;
    end
    if (rec_next >= rec_total) begin
      fail($sformatf("unexpected record %h", data));
      return;
    end
    entry = rec_mem[rec_next];
    model_cycle = entry[63:32];
    number_epoch = entry[15:8];
    if (entry[31:16] != data[63:48]) begin
      fail($sformatf("record %0d: fields %h, expected %h (model cycle %0d)",
                     rec_next, data[63:48], entry[31:16], model_cycle));
      rec_next++;
      return;
    end
    latency = int'(cycle_count) - int'(bus_of[model_cycle]);
    if (latency != LATENCY) begin
      fail($sformatf("record %0d: latency %0d cycles, expected %0d", rec_next, latency,
                     LATENCY));
    end
    if (latency > max_latency) begin
      max_latency = latency;
    end
    base = bus_of[model_cycle] - int'(data[31:0]);
    // STAMP 0 is taken at the seventh sample clock edge after the reset
    // rises, or at the eighth when the synchronizer misses the first
    if (!base_known[number_epoch]) begin
      if (data[47:32] != 0 || base < release_cycle[number_epoch] + STAMP_EDGE - 1 ||
          base > release_cycle[number_epoch] + STAMP_EDGE) begin
        fail($sformatf("record %0d: STAMP %0d puts cycle 0 at %0d, reset ended at %0d",
                       rec_next, data[47:0], base, release_cycle[number_epoch]));
      end
      stamp_base[number_epoch] = base;
      base_known[number_epoch] = 1'b1;
      $display("STAMP 0 is %0d cycles after the sample reset %0d ends", base -
               release_cycle[number_epoch], number_epoch);
    end else if (base != stamp_base[number_epoch] || data[47:32] != 0) begin
      fail($sformatf("record %0d: STAMP %0d, expected %0d", rec_next, data[47:0],
                     bus_of[model_cycle] - stamp_base[number_epoch]));
    end
    records_seen++;
    rec_next++;
  endtask

  // A write in traffic lands in a cycle that the model does not know. Over
  // the model cycles of its span every record must carry the one field word
  // of the new settings, and from the first record on there is one in every
  // cycle to the span's end.
  bit          span_open = 1'b0;
  int unsigned span_first;
  int unsigned span_last;
  bit [15:0]   span_fields;
  int          span_records;
  int unsigned span_start;

  function automatic bit in_span(input int unsigned decision);
    if (!span_open || driven <= span_first || decision < bus_of[span_first]) begin
      return 1'b0;
    end
    return driven <= span_last || decision <= bus_of[span_last];
  endfunction

  task automatic check_span_record(input bit [63:0] data, input int unsigned decision);
    if (data[63:48] != span_fields) begin
      fail($sformatf("record %h in span %0d to %0d: fields %h, expected %h", data,
                     span_first, span_last, data[63:48], span_fields));
    end else if (!base_known[epoch]) begin
      fail($sformatf("record %h in span %0d to %0d before STAMP 0 is known", data,
                     span_first, span_last));
    end else if (data[47:0] != 48'(decision - stamp_base[epoch])) begin
      fail($sformatf("record %h in span %0d to %0d: STAMP %0d, expected %0d", data,
                     span_first, span_last, data[47:0], decision - stamp_base[epoch]));
    end
    if (span_records == 0) begin
      span_start = decision;
    end
    span_records++;
    records_seen++;
  endtask

  task automatic close_span();
    int expected;
    span_open = 1'b0;
    if (span_records == 0) begin
      fail($sformatf("no record in span %0d to %0d", span_first, span_last));
      return;
    end
    expected = int'(bus_of[span_last]) - int'(span_start) + 1;
    $display("span %0d to %0d: records from model cycle %0d on", span_first, span_last,
             span_last + 1 - expected);
    if (span_records != expected) begin
      fail($sformatf("%0d records in span %0d to %0d, expected %0d from the first",
                     span_records, span_first, span_last, expected));
    end
  endtask

  // Record port check
  always @(posedge clk_smp) begin
    int unsigned decision;
    decision = cycle_count - LATENCY;
    if (span_open && driven > span_last && decision > bus_of[span_last]) begin
      close_span();
    end
    if (smp_ever_released && rst_smp_n && $realtime - smp_rise_time > 4 * smp_period) begin
      if ($isunknown(trg_rec_valid)) begin
        fail("trg_rec_valid unknown");
      end else if (trg_rec_valid) begin
        if ($isunknown(trg_rec_data)) begin
          fail("trg_rec_data unknown with trg_rec_valid");
        end else if (in_span(decision)) begin
          check_span_record(trg_rec_data, decision);
        end else begin
          check_record(trg_rec_data);
        end
      end
    end else if (smp_ever_released && !rst_smp_n &&
                 $realtime - smp_fall_time > RESET_QUIET * smp_period) begin
      if (trg_rec_valid === 1'b1) begin
        fail("trg_rec_valid high in sample reset");
      end
      while (rec_next < rec_total && rec_mem[rec_next][0] &&
             int'(rec_mem[rec_next][15:8]) < epoch) begin
        rec_next++;
      end
    end
  end

  // ==========================================================================
  // Register port protocol monitor
  // ==========================================================================

  bit          ack_last = 1'b0;
  realtime     reg_fall_time = 0.0;
  realtime     reg_rise_time = -1.0;
  realtime     any_reset_time = 0.0;

  // Register edges and the request on the port
  int unsigned reg_edges = 0;
  int unsigned smp_fall_edge = 0;
  bit          smp_low_last = 1'b0;
  bit          req_last = 1'b0;
  int unsigned req_edge = 0;
  realtime     req_time = 0.0;
  bit          req_quiet = 1'b0;
  bit          trip_known = 1'b0;
  int unsigned trip_least = 0;
  int          smp_reset_acks = 0;

  always @(negedge rst_smp_n) begin
    smp_fall_edge = reg_edges;
  end

  // The monitor sees at each edge what the edge before launched. A rise
  // launched in a sample reset must come from the first or second edge after
  // assertion and finish an access that the sample side had acknowledged
  // before it. At the port that access was raised before the reset fell and
  // has been held for no less than the quickest undisturbed access takes.
  function automatic string smp_reset_rise_fault(input int unsigned launch);
    int unsigned after;
    int unsigned held;
    after = launch - smp_fall_edge;
    held = launch - req_edge;
    if (after > 2) begin
      return $sformatf("launched at register edge %0d after assertion", after);
    end else if (reg_req !== 1'b1) begin
      return "with reg_req low";
    end else if (req_edge > smp_fall_edge) begin
      return $sformatf("for a request raised after assertion, at register edge %0d",
                       req_edge - smp_fall_edge);
    end else if (!trip_known) begin
      return "before any undisturbed access was timed";
    end else if (held < trip_least) begin
      return $sformatf("for a request held %0d register edges, under the quickest %0d",
                       held, trip_least);
    end
    return "";
  endfunction

  // Checked once both resets have acted, as the design starts in any state.
  // An acknowledge sampled one register cycle after a register reset fell was
  // launched in that reset, as the reset is asserted asynchronously.
  always @(posedge clk_reg) begin
    bit          recent_reset;
    int unsigned launch;
    string       fault;
    reg_edges++;
    launch = reg_edges - 1;
    recent_reset = !rst_reg_n || !rst_smp_n || ($realtime - any_reset_time < 4 * reg_period);
    if (reg_ever_released && smp_ever_released) begin
      if (rst_reg_n && $realtime - reg_rise_time > 2 * reg_period && $isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end
      if (reg_ack === 1'b1 && !ack_last) begin
        fault = smp_low_last ? smp_reset_rise_fault(launch) : "";
        if (!rst_reg_n && $realtime - reg_fall_time > reg_period) begin
          fail("reg_ack rose in register reset");
        end else if (fault != "") begin
          fail({"reg_ack rose in sample reset ", fault});
        end else if (reg_req !== 1'b1) begin
          fail("reg_ack rose with reg_req low");
        end else if ($isunknown(reg_rdata)) begin
          fail("reg_rdata unknown with reg_ack");
        end else if (smp_low_last) begin
          smp_reset_acks++;
        end

        // Shortest round trip of an access that no reset came near. It is
        // taken only while the run is clean, so that a faulty acknowledge
        // cannot shorten it.
        if (errors == 0 && req_quiet && !recent_reset && !smp_low_last &&
            reg_req === 1'b1 && any_reset_time < req_time &&
            (!trip_known || launch - req_edge < trip_least)) begin
          trip_least = launch - req_edge;
          trip_known = 1'b1;
        end
      end
      if (reg_ack === 1'b0 && ack_last && reg_req === 1'b1 && !recent_reset) begin
        fail("reg_ack fell with reg_req high");
      end
    end
    if (reg_req === 1'b1 && !req_last) begin
      req_edge = reg_edges;
      req_time = $realtime;
      req_quiet = !recent_reset;
    end
    req_last = reg_req === 1'b1;
    smp_low_last = !rst_smp_n;
    ack_last = reg_ack === 1'b1;
  end

  // ==========================================================================
  // Register master
  // ==========================================================================

  int unsigned access_start_cycle;
  int unsigned access_ack_cycle;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  task automatic raise_request(input bit we, input bit [15:0] address,
                               input bit [31:0] wdata);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = wdata;
  endtask

  // Wait for reg_ack, take the read data and finish the handshake
  task automatic complete(input bit we, input bit [15:0] address, output bit [31:0] rdata);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of %h", we ? "write" : "read", address));
        reg_req = 1'b0;
        rdata = '0;
        return;
      end
    end while (reg_ack !== 1'b1);
    access_ack_cycle = cycle_count;
    rdata = reg_rdata;
    #(REG_DRIVE);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("reg_ack stuck high after access to %h", address));
        return;
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic access(input bit we, input bit [15:0] address, input bit [31:0] wdata,
                        output bit [31:0] rdata);
    @(posedge clk_reg);
    #(REG_DRIVE);
    raise_request(we, address, wdata);
    access_start_cycle = cycle_count;
    complete(we, address, rdata);
  endtask

  task automatic write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read(input bit [15:0] address, output bit [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic read_check(input bit [15:0] address, input bit [31:0] expected,
                            input bit [31:0] mask);
    bit [31:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("read %h: %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  // Assert the selected resets, the register side offset_ps after the sample
  // side (negative: before), and release each after its length. A request in
  // flight is dropped with the register reset, as its master is reset too.
  task automatic apply_resets(input int which, input int smp_ps, input int reg_ps,
                              input int offset_ps, input bit initial_reset);
    realtime smp_at;
    realtime reg_at;
    smp_at = (offset_ps < 0) ? -offset_ps / 1000.0 : 0.0;
    reg_at = (offset_ps > 0) ? offset_ps / 1000.0 : 0.0;
    if (initial_reset) begin
      smp_at = 0.0;
      reg_at = 0.0;
    end
    fork
      if (which & 1) begin
        #(smp_at);
        if (!initial_reset) begin
          epoch++;
        end
        rst_smp_n = 1'b0;
        smp_fall_time = $realtime;
        any_reset_time = $realtime;
        #(smp_ps / 1000.0);
        rst_smp_n = 1'b1;
        any_reset_time = $realtime;
        note_smp_release();
      end
      if (which & 2) begin
        #(reg_at);
        rst_reg_n = 1'b0;
        reg_req = 1'b0;
        reg_fall_time = $realtime;
        any_reset_time = $realtime;
        #(reg_ps / 1000.0);
        rst_reg_n = 1'b1;
        reg_rise_time = $realtime;
        reg_ever_released = 1'b1;
        any_reset_time = $realtime;
      end
    join
  endtask

  // A read acknowledged by the time the sample reset ends was executed before
  // it and returns the value written before the sweep case. One acknowledged
  // later is executed after the reset and returns the reset value.
  task automatic check_reset_read(input int offset, input bit [15:0] address,
                                  input bit [31:0] ack_data, input bit [31:0] expected,
                                  input bit [31:0] value, input bit [31:0] reset_value);
    if (ack_data != expected) begin
      fail($sformatf("sample reset at %0d: read of %h returned %h, expected %h", offset,
                     address, ack_data, expected));
    end else if (value != reset_value) begin
      fail($sformatf("sample reset at %0d: %h is %h after a read, expected reset value %h",
                     offset, address, value, reset_value));
    end
  endtask

  // A write to address, or a read of it, with one or both resets asserted
  // offset sample cycles after the request rises (before it, for a negative
  // offset), and a read of the address in the first register cycle after the
  // reset ends.
  task automatic xfer_reset(input int which, input bit read_access, input int offset,
                            input bit [15:0] address, input bit [31:0] data,
                            input bit [31:0] old, input bit [31:0] reset_value);
    bit        acked;
    bit        ack_before;
    bit        ack_during;
    realtime   ack_time;
    bit [31:0] ack_data;
    string     kind;
    realtime   assert_time;
    realtime   release_time;
    bit [31:0] value;
    int        waited;
    acked = 1'b0;
    ack_time = 0.0;
    ack_data = '0;
    assert_time = $realtime;
    release_time = 0.0;
    kind = "write to";
    if (read_access) begin
      kind = "read of";
    end
    activity = $sformatf(", reset %0d at %0d of a %s %h", which, offset, kind, address);

    // Request and resets
    fork
      begin
        if (offset < 0) begin
          apply_resets(which, 20000, 20000, 0, 1'b0);
        end else begin
          @(posedge clk_reg);
          @(posedge clk_smp);
          repeat (offset) @(posedge clk_smp);
          #(0.1);
          assert_time = $realtime;
          apply_resets(which, 20000, 20000, 0, 1'b0);
        end
        release_time = $realtime;
      end
      begin
        if (offset < 0) begin
          repeat (-offset) @(posedge clk_smp);
        end
        @(posedge clk_reg);
        #(REG_DRIVE);
        reg_req = 1'b1;
        reg_we = !read_access;
        reg_addr = address;
        reg_wdata = read_access ? '0 : data;
        waited = 0;
        while (!acked) begin
          @(posedge clk_reg);
          if (!rst_reg_n) begin
            break;
          end
          if (reg_ack === 1'b1 && reg_req === 1'b1) begin
            acked = 1'b1;
            ack_time = $realtime;
            ack_data = reg_rdata;
            #(REG_DRIVE);
            reg_req = 1'b0;
          end
          waited++;
          if (waited > ACK_TIMEOUT) begin
            fail($sformatf("reset %0d at %0d: no reg_ack", which, offset));
            break;
          end
        end
        while (acked && reg_ack === 1'b1 && rst_reg_n) begin
          @(posedge clk_reg);
        end
      end
    join
    if (offset < 0) begin
      assert_time = 0.0;
    end

    // First access after the reset
    if ((which & 2) != 0 && reg_ack !== 1'b0) begin
      fail($sformatf("reset %0d at %0d: reg_ack high when the reset ends", which, offset));
    end
    read(address, value);
    ack_before = acked && ack_time < assert_time;
    ack_during = acked && !ack_before && ack_time <= release_time + 2 * reg_period;
    case (which)
      1: begin
        if (read_access) begin
          check_reset_read(offset, address, ack_data,
                           ack_time <= release_time ? old : reset_value, value, reset_value);
        end else if (!ack_before && !ack_during) begin
          if (value != data) begin
            fail($sformatf("sample reset at %0d: pending write to %h lost (%h, expected %h)",
                           offset, address, value, data));
          end
        end else if (ack_before && value != reset_value) begin
          fail($sformatf("sample reset at %0d: %h is %h, expected reset value %h", offset,
                         address, value, reset_value));
        end else if (value != reset_value && value != data) begin
          fail($sformatf("sample reset at %0d: %h is %h", offset, address, value));
        end
      end
      2: begin
        if (ack_before && value != data) begin
          fail($sformatf("register reset at %0d: acknowledged write to %h lost", offset,
                         address));
        end else if (value != old && value != data) begin
          fail($sformatf("register reset at %0d: %h is %h, expected %h or %h", offset,
                         address, value, old, data));
        end
      end
      default: begin
        if (value != reset_value) begin
          fail($sformatf("both resets at %0d: %h is %h, expected reset value %h", offset,
                         address, value, reset_value));
        end
      end
    endcase
    activity = "";
  endtask

  // ==========================================================================
  // Read held through a sample reset
  // ==========================================================================

  // A STAMP_LO read on an idle port is taken at the next register edge, and
  // its STAMP gives the sample edges from there to the read. A read held
  // through a sample reset must be taken at the fourth register edge after
  // rst_smp_n rises and show the same count. The reset is released between
  // two sample edges, away from the register edges.
  task automatic held_read_reset(input int calibrations);
    int unsigned take_cycle;
    bit [31:0]   data;
    int          delay;
    int          least;
    int          most;
    least = 1 << 30;
    most = -(1 << 30);

    // Delay of a read on an idle port
    for (int number = 0; number < calibrations; number++) begin
      repeat (4 + number) @(posedge clk_reg);
      #(REG_DRIVE);
      raise_request(1'b0, STAMP_LO_ADDR, '0);
      @(posedge clk_reg);
      take_cycle = cycle_count;
      complete(1'b0, STAMP_LO_ADDR, data);
      delay = int'(data) + STAMP_EDGE - int'(take_cycle - release_cycle[epoch]);
      least = (delay < least) ? delay : least;
      most = (delay > most) ? delay : most;
    end
    $display("STAMP_LO read on an idle port: %0d to %0d sample edges after its register edge",
             least, most);

    // Sample reset with the read raised in it
    repeat (4) @(posedge clk_reg);
    #(REG_DRIVE);
    epoch++;
    rst_smp_n = 1'b0;
    smp_fall_time = $realtime;
    any_reset_time = $realtime;
    @(posedge clk_reg);
    #(REG_DRIVE);
    raise_request(1'b0, STAMP_LO_ADDR, '0);
    repeat (4) @(posedge clk_reg);
    repeat (2) @(posedge clk_smp);
    #(smp_period / 2.0);
    rst_smp_n = 1'b1;
    any_reset_time = $realtime;
    note_smp_release();

    // Taken at the fourth register edge
    repeat (4) @(posedge clk_reg);
    take_cycle = cycle_count;
    complete(1'b0, STAMP_LO_ADDR, data);
    delay = int'(data) + STAMP_EDGE - int'(take_cycle - release_cycle[epoch]);
    if (delay < least || delay > most) begin
      fail($sformatf("held read: STAMP %0d, %0d edges after register edge 4, not %0d to %0d",
                     data, delay, least, most));
    end
  endtask

  // ==========================================================================
  // Record reads
  // ==========================================================================

  task automatic read_record_word(input bit high, input bit [31:0] number);
    bit [31:0] data;
    bit [63:0] expected;
    bit        known;
    read(high ? REC_HI_ADDR : REC_LO_ADDR, data);
    if (number == NO_RECORD) begin
      expected = '0;
      known = 1'b1;
    end else begin
      expected = expected_record(int'(number), known);
    end
    if (!known) begin
      fail($sformatf("record %0d read before its STAMP was seen at the port", number));
    end else if (data != (high ? expected[63:32] : expected[31:0])) begin
      fail($sformatf("%s of record %0d: %h, expected %h", high ? "REC_HI" : "REC_LO",
                     number, data, high ? expected[63:32] : expected[31:0]));
    end
  endtask

  task automatic read_stamp();
    bit [31:0] low;
    bit [31:0] high;
    longint    stamp;
    longint    first;
    longint    last;
    int unsigned start;
    read(STAMP_LO_ADDR, low);
    start = access_start_cycle;
    last = longint'(access_ack_cycle) - longint'(release_cycle[epoch]);
    first = longint'(start) - longint'(release_cycle[epoch]) - STAMP_SLACK;
    read(STAMP_HI_ADDR, high);
    stamp = {high[15:0], low};
    if (high[31:16] != 0 || stamp < first || stamp > last) begin
      fail($sformatf("STAMP %0d outside %0d to %0d", stamp, first, last));
    end
  endtask

  // ==========================================================================
  // Command interpreter
  // ==========================================================================

  int unsigned marks [0:15];
  longint unsigned edges_sum = 0;
  longint unsigned valid_start = 0;
  int transfer_cycles = 0;
  int transfer_sweep = 0;

  task automatic run_commands();
    int        pc;
    bit [159:0] command;
    bit [7:0]  op;
    bit [23:0] aux;
    bit [31:0] a;
    bit [31:0] b;
    bit [31:0] c;
    bit [31:0] d;
    bit [31:0] data;
    bit        first_reset;
    pc = 0;
    first_reset = 1'b1;
    forever begin
      command = cmd_mem[pc];
      op = command[159:152];
      aux = command[151:128];
      a = command[127:96];
      b = command[95:64];
      c = command[63:32];
      d = command[31:0];
      pc++;
      case (op)
        OP_WATCHDOG: begin
          fork
            begin
              #(a * 1000.0);
              $display("BENCH FAIL watchdog after %0d us", a);
              $finish;
            end
          join_none
        end
        OP_RESET: begin
          apply_resets(int'(aux[1:0]), int'(a), int'(b), int'(c), first_reset);
          first_reset = 1'b0;
        end
        OP_WRITE: write(a[15:0], b);
        OP_READ: read_check(a[15:0], b, c);
        OP_READ_RANGE: begin
          read(a[15:0], data);
          if (data < b || data > c) begin
            fail($sformatf("read %h: %0d, expected %0d to %0d", a[15:0], data, b, c));
          end
        end
        OP_WAIT_SYNC: begin
          while (!(stalled && stall_cycles >= SETTLE_CYCLES)) begin
            @(posedge clk_smp);
          end
        end
        OP_RELEASE: begin
          release_stream = 1'b1;
          while (release_stream) begin
            @(posedge clk_smp);
          end
        end
        OP_WAIT_CYCLE: begin
          while (driven <= a) begin
            @(posedge clk_smp);
          end
        end
        OP_DEADLINE: begin
          if (driven > a) begin
            fail($sformatf("register operations ran past model cycle %0d", a));
          end
        end
        OP_WAIT_WALK: begin
          for (int channel = 0; channel < 4; channel++) begin
            if (aux[channel]) begin
              int polls;
              polls = 0;
              do begin
                read(16'(16'h1000 * (channel + 1) + STATUS_OFFSET), data);
                polls++;
                if (polls > 200) begin
                  fail($sformatf("slice %0d walk does not end", channel));
                  break;
                end
              end while (data[17]);
            end
          end
        end
        OP_READ_REC: begin
          read_record_word(1'b0, a);
          read_record_word(1'b1, a);
        end
        OP_READ_REC_LO: read_record_word(1'b0, a);
        OP_READ_REC_HI: read_record_word(1'b1, a);
        OP_DELAY: repeat (a) @(posedge clk_smp);
        OP_MARK: marks[aux[3:0]] = cycle_count;
        OP_READ_MARKS: begin
          longint limit;
          read(a[15:0], data);
          limit = longint'(marks[aux[11:8]]) - longint'(marks[aux[3:0]]) + int'(b);
          if (longint'(data) > limit) begin
            fail($sformatf("read %h: %0d, expected at most %0d", a[15:0], data, limit));
          end
        end
        OP_READ_STAMP: read_stamp();
        OP_COUNT_START: begin
          edges_sum = 0;
          valid_start = valid_cycles;
        end
        OP_READ_EDGES: begin
          read_check(a[15:0], b, 32'hFFFF_FFFF);
          edges_sum += b;
        end
        OP_FIGURES: begin
          longint unsigned cycles;
          cycles = valid_cycles - valid_start;
          if (cycles == 0) begin
            fail("no valid cycles for the edge figure");
          end else begin
            $display("FIGURE edges_per_cycle %0.3f", real'(edges_sum) / real'(cycles));
          end
          $display("FIGURE latency_cycles %0d", max_latency);
          $display("FIGURE cycles %0d", a);
        end
        OP_REQ_START: begin
          @(posedge clk_reg);
          #(REG_DRIVE);
          reg_req = 1'b1;
          reg_we = aux[0];
          reg_addr = a[15:0];
          reg_wdata = b;
        end
        OP_MEASURE_XFER: begin
          int unsigned first;
          read(a[15:0], data);
          first = access_start_cycle;
          transfer_cycles = int'(cycle_count - first);
          transfer_sweep = int'(b);
          $display("register transfer: %0d sample cycles from request to acknowledge low",
                   transfer_cycles);
          if (transfer_cycles > transfer_sweep) begin
            fail($sformatf("reset sweep of %0d cycles is shorter than a transfer",
                           transfer_sweep));
          end
        end
        OP_HELD_RESET: held_read_reset(int'(a));
        OP_SPAN: begin
          if (span_open) begin
            fail($sformatf("span %0d to %0d opened before span %0d to %0d closed", a, b,
                           span_first, span_last));
          end
          span_first = a;
          span_last = b;
          span_fields = c[15:0];
          span_records = 0;
          span_open = 1'b1;
        end
        OP_XFER_RESET: begin
          xfer_reset(int'(aux[1:0]), aux[2], int'($signed(aux[23:8])), a[15:0], b, c, d);
        end
        OP_END: begin
          repeat (3 * LATENCY) @(posedge clk_smp);
          check_all_records();
          if (errors == 0) begin
            $display("records checked: %0d, largest latency %0d", records_seen, max_latency);
            $display("reg_ack rose in a sample reset %0d times, quickest access %0d edges",
                     smp_reset_acks, trip_least);
            $display("BENCH PASS");
          end else begin
            $display("BENCH FAIL %0d errors", errors);
          end
          $finish;
        end
        default: begin
          fail($sformatf("unknown command %h at %0d", op, pc - 1));
          $finish;
        end
      endcase
    end
  endtask

  task automatic check_all_records();
    if (span_open) begin
      fail($sformatf("span %0d to %0d still open at the end", span_first, span_last));
    end
    while (rec_next < rec_total && rec_mem[rec_next][0]) begin
      rec_next++;
    end
    if (rec_next < rec_total) begin
      fail($sformatf("%0d expected records not seen, first at model cycle %0d",
                     rec_total - rec_next, rec_mem[rec_next][63:32]));
    end
  endtask

  initial begin
    #(0.001);
    run_commands();
  end

endmodule
