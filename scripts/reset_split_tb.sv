// ============================================================================
// reset_split_tb.sv : register accesses across a reset seen apart
// ============================================================================

`timescale 1ps/1ps

module reset_split_tb;

  `include "reset_split_views.svh"

  localparam int REG_HALF   = 2500;
  localparam int SMP_LOW    = 470;
  localparam int SMP_HIGH   = 471;
  localparam int ACCESSES   = 5;
  localparam int CRITICAL   = 2;
  localparam int RELEASE_PS = 31234;
  localparam int RESET_PS   = 26234;
  localparam int LIMIT_PS   = 1500000;
  localparam int DRAIN      = 12;
  localparam int TARGET_LAG = 2;

  localparam int NO_RESET  = 0;
  localparam int SMP_RESET = 1;
  localparam int REG_RESET = 2;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic             clk_smp   = 1'b0;
  logic             clk_reg   = 1'b0;
  logic             rst_smp_n = 1'b0;
  logic             rst_reg_n = 1'b0;
  logic [VIEWS-1:0] view_hold = '0;

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  wire         top_req;
  wire         top_we;
  wire  [9:0]  top_addr;
  wire  [15:0] top_wdata;
  logic        top_done  = 1'b0;
  logic [31:0] top_rdata = '0;
  wire         smp_rst;

  wire probe_req_level;
  wire probe_acknowledged;
  wire probe_hold_clk;
  wire probe_rdata_clk;
  wire probe_rst;

  saltarello_trg dut (
    .clk_smp                        (clk_smp),
    .rst_smp_n                      (rst_smp_n),
    .clk_reg                        (clk_reg),
    .rst_reg_n                      (rst_reg_n),
    .reg_req                        (reg_req),
    .reg_we                         (reg_we),
    .reg_addr                       (reg_addr),
    .reg_wdata                      (reg_wdata),
    .reg_ack                        (reg_ack),
    .reg_rdata                      (reg_rdata),
    .scan_en                        (1'b0),
    .top_req                        (top_req),
    .top_we                         (top_we),
    .top_addr                       (top_addr),
    .top_wdata                      (top_wdata),
    .top_done                       (top_done),
    .top_rdata                      (top_rdata),
    .cfg_ack                        ('0),
    .cfg_rdata                      ('0),
    .smp_rst                        (smp_rst),
    .view_hold                      (view_hold),
    .probe_req_level                (probe_req_level),
    .probe_u_reg_front_acknowledged (probe_acknowledged),
    .probe_u_reg_front_hold_clk     (probe_hold_clk),
    .probe_u_reg_front_rdata_clk    (probe_rdata_clk),
    .probe_u_reg_front_rst          (probe_rst)
  );

  // ==========================================================================
  // Trial state
  // ==========================================================================

  logic        running = 1'b0;
  int          reg_edges;
  int          errors;
  int          outcome_errors;
  string       first_error;
  string       first_outcome;
  logic        read_critical;

  int          reset_kind;
  int          reset_edge;
  logic [VIEWS-1:0] reset_views;
  logic        reset_done;

  int          starts;
  int          finishes;
  int          start_edge;
  int          finish_edge;

  int          hold_pulses;
  int          rdata_pulses;

  // Decisions are judged apart from the outcomes that the master and the
  // target see, so that a report names both
  task automatic flag(input string message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
  endtask

  task automatic flag_outcome(input string message);
    if (outcome_errors == 0) begin
      first_outcome = message;
    end
    outcome_errors++;
  endtask

  always @(posedge probe_hold_clk) hold_pulses++;
  always @(posedge probe_rdata_clk) rdata_pulses++;

  // Each view sees the old level up to the first edge of its own clock
  always @(posedge clk_reg) #1 view_hold = view_hold & VIEW_SMP_CLOCK;
  always @(posedge clk_smp) #1 view_hold = view_hold & ~VIEW_SMP_CLOCK;

  // ==========================================================================
  // Accesses
  // ==========================================================================

  function automatic logic access_write(input int tag);
    return tag == CRITICAL ? !read_critical : tag % 2 == 1;
  endfunction

  function automatic logic [15:0] access_wdata(input int tag);
    return 16'h5A00 ^ 16'(tag * 16'h0111);
  endfunction

  function automatic logic [31:0] access_rdata(input int tag);
    return {16'hDA7A, 6'd0, 10'(tag)};
  endfunction

  // ==========================================================================
  // Master of the register port
  // ==========================================================================

  typedef enum {MASTER_IDLE, MASTER_REQ, MASTER_DROP} master_state_t;

  master_state_t master_state;
  int            issued;
  int            current;
  int            acked     [ACCESSES];
  int            executed  [2][ACCESSES];
  logic          abandoned [ACCESSES];
  int            last_executed [2];
  int            epoch;
  int            dropped_at;
  logic          ack_before;
  logic [31:0]   rdata_before;

  // The master samples before each edge and drives just after it, as a
  // register of its own clock would
  task automatic master_step();
    if (!rst_reg_n) begin
      if (master_state != MASTER_IDLE) begin
        abandoned[current] = 1'b1;
      end
      master_state = MASTER_IDLE;
      reg_req      = 1'b0;
      return;
    end
    case (master_state)
      MASTER_IDLE: begin
        if (ack_before) begin
          flag_outcome($sformatf("reg_ack high at edge %0d with no request", reg_edges));
        end else if (issued < ACCESSES) begin
          current      = issued;
          issued++;
          reg_req      = 1'b1;
          reg_we       = access_write(current);
          reg_addr     = {4'd0, 10'(current), 2'd0};
          reg_wdata    = {16'hFFFF, access_wdata(current)};
          master_state = MASTER_REQ;
        end
      end
      MASTER_REQ: begin
        if (ack_before) begin
          acked[current]++;
          if (executed[0][current] + executed[1][current] == 0) begin
            flag_outcome($sformatf("access %0d acknowledged at edge %0d, never executed",
                                   current, reg_edges));
          end
          if (!access_write(current) && rdata_before != access_rdata(current)) begin
            flag_outcome($sformatf("access %0d read %h at edge %0d, its data are %h",
                                   current, rdata_before, reg_edges, access_rdata(current)));
          end
          reg_req      = 1'b0;
          master_state = MASTER_DROP;
          dropped_at   = reg_edges;
        end
      end
      default: begin
        if (!ack_before && reg_edges == dropped_at + 1) begin
          flag_outcome($sformatf("reg_ack of access %0d fell at edge %0d before reg_req", current,
                                 reg_edges));
        end
        if (!ack_before) begin
          master_state = MASTER_IDLE;
        end
      end
    endcase
  endtask

  // ==========================================================================
  // Register target of the bus master
  // ==========================================================================

  logic        top_req_before;
  logic        top_we_before;
  logic [9:0]  top_addr_before;
  logic [15:0] top_wdata_before;
  logic        smp_rst_before;
  int          target_wait;
  int          target_tag;

  // A sample reset clears the targets, so the executions after it count
  // apart: an access not yet acknowledged at the reset is executed once more
  // after it, as a pending request should be.
  task automatic target_step();
    top_done = 1'b0;
    if (smp_rst_before) begin
      if (reset_kind == SMP_RESET && reset_done) epoch = 1;
      if (top_req_before) flag_outcome($sformatf("access %0d started in a sample reset", top_addr_before));
      target_wait = 0;
      return;
    end
    if (target_wait > 0) begin
      target_wait--;
      if (target_wait == 0) begin
        top_done  = 1'b1;
        top_rdata = access_rdata(target_tag);
      end
    end
    if (top_req_before) begin
      target_tag  = top_addr_before;
      target_wait = TARGET_LAG;
      if (target_tag >= issued) begin
        flag_outcome($sformatf("access %0d executed before the master issued it", target_tag));
      end else begin
        executed[epoch][target_tag]++;
        if (acked[target_tag] != 0) begin
          flag_outcome($sformatf("access %0d executed again after its acknowledge", target_tag));
        end else if (target_tag <= last_executed[epoch]
                     || (epoch == 1 && target_tag < last_executed[0])) begin
          flag_outcome($sformatf("access %0d executed after access %0d", target_tag,
                                 last_executed[epoch] >= 0 ? last_executed[epoch] : last_executed[0]));
        end
        if (top_we_before != access_write(target_tag)
            || (top_we_before && top_wdata_before != access_wdata(target_tag))) begin
          flag_outcome($sformatf("access %0d executed as we %b data %h", target_tag, top_we_before,
                                 top_wdata_before));
        end
        last_executed[epoch] = target_tag;
      end
    end
  endtask

  // ==========================================================================
  // One decision at each register edge
  // ==========================================================================

  logic level_before;
  logic acknowledged_before;
  logic rst_before;
  int   hold_before;
  int   rdata_before_pulses;

  task automatic decision_step();
    logic level_rose;
    logic level_fell;
    logic ack_rose;
    logic held;
    logic captured;
    level_rose = !level_before && probe_req_level;
    level_fell = level_before && !probe_req_level;
    ack_rose   = !acknowledged_before && probe_acknowledged;
    held       = hold_pulses != hold_before;
    captured   = rdata_pulses != rdata_before_pulses;
    if (rst_before) begin
      if (probe_req_level || probe_acknowledged || held || !captured) begin
        flag($sformatf("reset at edge %0d: req_level %b acknowledged %b hold gate %b read data gate %b",
                       reg_edges, probe_req_level, probe_acknowledged, held, captured));
      end
      return;
    end
    if (level_rose != held) begin
      flag($sformatf("start at edge %0d: req_level rose %b, held request captured %b",
                     reg_edges, level_rose, held));
    end
    if (ack_rose != level_fell || level_fell != captured) begin
      flag($sformatf("finish at edge %0d: acknowledged rose %b, req_level fell %b, read data captured %b",
                     reg_edges, ack_rose, level_fell, captured));
    end
    if (level_rose) begin
      if (starts == CRITICAL) start_edge = reg_edges;
      starts++;
    end
    if (level_fell) begin
      if (finishes == CRITICAL) finish_edge = reg_edges;
      finishes++;
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // A reset chosen for this edge falls 3 ps before it, with the views that
  // keep the old level held from the same moment
  always begin
    wait (running);
    while (running) begin
      #(REG_HALF - 3);
      if (reset_kind != NO_RESET && !reset_done && reg_edges + 1 == reset_edge) begin
        view_hold = reset_views;
        if (reset_kind == SMP_RESET) rst_smp_n = 1'b0;
        else                         rst_reg_n = 1'b0;
        reset_done = 1'b1;
      end
      #2;
      level_before        = probe_req_level;
      acknowledged_before = probe_acknowledged;
      rst_before          = probe_rst;
      hold_before         = hold_pulses;
      rdata_before_pulses = rdata_pulses;
      ack_before          = reg_ack;
      rdata_before        = reg_rdata;
      #1 clk_reg = 1'b1;
      reg_edges++;
      #2;
      decision_step();
      master_step();
      #(REG_HALF - 2) clk_reg = 1'b0;
    end
  end

  always begin
    wait (running);
    while (running) begin
      #(SMP_LOW - 1);
      top_req_before   = top_req;
      top_we_before    = top_we;
      top_addr_before  = top_addr;
      top_wdata_before = top_wdata;
      smp_rst_before   = smp_rst;
      #1 clk_smp = 1'b1;
      #2 target_step();
      #(SMP_HIGH - 2) clk_smp = 1'b0;
    end
  end

  // ==========================================================================
  // Trial
  // ==========================================================================

  task automatic run_trial(input int kind, input int edge_number, input logic [VIEWS-1:0] views);
    int waited;
    running = 1'b0;
    #(4 * REG_HALF);
    rst_smp_n      = 1'b0;
    rst_reg_n      = 1'b0;
    view_hold      = '0;
    reset_kind     = kind;
    reset_edge     = edge_number;
    reset_views    = views;
    reset_done     = 1'b0;
    reg_edges      = 0;
    errors         = 0;
    outcome_errors = 0;
    first_error    = "";
    first_outcome  = "";
    starts         = 0;
    finishes       = 0;
    start_edge     = -1;
    finish_edge    = -1;
    master_state   = MASTER_IDLE;
    reg_req        = 1'b0;
    issued         = 0;
    current        = 0;
    last_executed  = '{-1, -1};
    epoch          = 0;
    target_wait    = 0;
    top_done       = 1'b0;
    for (int tag = 0; tag < ACCESSES; tag++) begin
      acked[tag]       = 0;
      executed[0][tag] = 0;
      executed[1][tag] = 0;
      abandoned[tag]   = 1'b0;
    end
    running = 1'b1;

    #RELEASE_PS;
    rst_smp_n = 1'b1;
    rst_reg_n = 1'b1;
    if (kind != NO_RESET) begin
      wait (reset_done);
      #RESET_PS;
      rst_smp_n = 1'b1;
      rst_reg_n = 1'b1;
    end

    waited = 0;
    while (!(issued == ACCESSES && master_state == MASTER_IDLE) && waited < LIMIT_PS) begin
      #(2 * REG_HALF);
      waited += 2 * REG_HALF;
    end
    #(DRAIN * 2 * REG_HALF);

    // Outcome of every access
    if (kind != NO_RESET && !reset_done) begin
      flag_outcome($sformatf("the run never reached edge %0d", edge_number));
    end
    for (int tag = 0; tag < ACCESSES; tag++) begin
      if (abandoned[tag]) begin
        if (reset_kind != REG_RESET) begin
          flag_outcome($sformatf("access %0d abandoned with no register reset", tag));
        end else if (executed[0][tag] > 1) begin
          flag_outcome($sformatf("abandoned access %0d executed %0d times", tag, executed[0][tag]));
        end
      end else if (tag >= issued) begin
        flag_outcome($sformatf("access %0d never issued", tag));
      end else if (acked[tag] != 1) begin
        flag_outcome($sformatf("access %0d acknowledged %0d times", tag, acked[tag]));
      end else if (executed[0][tag] > 1 || executed[1][tag] > 1
                   || executed[0][tag] + executed[1][tag] == 0) begin
        flag_outcome($sformatf("access %0d executed %0d times before the sample reset and %0d after",
                               tag, executed[0][tag], executed[1][tag]));
      end
    end
  endtask

  function automatic string view_list(input logic [VIEWS-1:0] views);
    string text;
    text = "";
    for (int view = 0; view < VIEWS; view++) begin
      if (views[view] && text.len() == 0) text = view_label(view);
      else if (views[view])               text = {text, ", ", view_label(view)};
    end
    if (text.len() == 0) text = "none";
    return text;
  endfunction

  // ==========================================================================
  // Sweep
  // ==========================================================================

  int trials;
  int failed;

  initial begin
    int                reference_start  [2];
    int                reference_finish [2];
    int                members          [$];
    int                group_trials;
    int                group_failed;
    int                group_outcome;
    int                reset_at;
    logic [VIEWS-1:0]  views;
    string             reset_name;
    string             point_name;
    string             kind_name;

    trials = 0;
    failed = 0;

    // Reference runs without a reset in the middle
    for (int read = 0; read < 2; read++) begin
      read_critical = read;
      run_trial(NO_RESET, 0, '0);
      reference_start[read]  = start_edge;
      reference_finish[read] = finish_edge;
      kind_name = read ? "read" : "write";
      if (errors + outcome_errors != 0 || start_edge < 0 || finish_edge < 0) begin
        $display("RESET_SPLIT FAIL reference %s: start edge %0d, finish edge %0d, decision: %s, outcome: %s",
                 kind_name, start_edge, finish_edge, first_error, first_outcome);
        failed++;
      end else begin
        $display("reference %s: access %0d starts at edge %0d and finishes at edge %0d",
                 kind_name, CRITICAL, start_edge, finish_edge);
      end
    end

    for (int kind = SMP_RESET; kind <= REG_RESET; kind++) begin
      reset_name = kind == SMP_RESET ? "rst_smp_n" : "rst_reg_n";
      members.delete();
      for (int view = 0; view < VIEWS; view++) begin
        if (VIEW_SMP_RESET[view] == (kind == SMP_RESET)) members.push_back(view);
      end
      for (int point = 0; point < 3; point++) begin
        case (point)
          0:       point_name = "start edge";
          1:       point_name = "finish edge";
          default: point_name = "edge before the finish";
        endcase
        for (int read = 0; read < 2; read++) begin
          read_critical = read;
          kind_name     = read ? "read" : "write";
          group_trials  = 0;
          group_failed  = 0;
          group_outcome = 0;
          for (int combination = 0; combination < (1 << members.size()); combination++) begin
            views = '0;
            for (int member = 0; member < members.size(); member++) begin
              views[members[member]] = combination[member];
            end
            case (point)
              0:       reset_at = reference_start[read];
              1:       reset_at = reference_finish[read];
              default: reset_at = reference_finish[read] - 1;
            endcase
            run_trial(kind, reset_at, views);
            group_trials++;
            if (errors + outcome_errors != 0) begin
              group_failed++;
              if (outcome_errors != 0) group_outcome++;
              if (errors == 0) first_error = "consistent";
              if (outcome_errors == 0) first_outcome = "every access right";
              $display("RESET_SPLIT FAIL %s at the %s of a %s, old view in %s; decision: %s; outcome: %s",
                       reset_name, point_name, kind_name, view_list(views), first_error, first_outcome);
            end
          end
          $display("%s at the %s of a %s: %0d of %0d view combinations fail, %0d of them in the outcome",
                   reset_name, point_name, kind_name, group_failed, group_trials, group_outcome);
          trials += group_trials;
          failed += group_failed;
        end
      end
    end

    if (failed == 0 && trials > 0) begin
      $display("RESET_SPLIT PASS %0d trials", trials);
    end else begin
      $display("RESET_SPLIT FAIL %0d of %0d trials", failed, trials);
    end
    $finish;
  end

endmodule
