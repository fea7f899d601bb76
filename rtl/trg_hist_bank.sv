// ============================================================================
// trg_hist_bank.sv : one histogram, its memory and running mode
// ============================================================================

module trg_hist_bank (
  input  logic        clk_smp,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cancel,
  input  logic        op_update,
  input  logic        op_read,
  input  logic        op_halve,
  input  logic        op_zero,
  input  logic [7:0]  op_bin,
  input  logic        mode_halve,
  input  logic [31:0] aging_threshold,
  output logic        pending,
  output logic        aging_hit,
  output logic        read_done,
  output logic [31:0] read_count,
  output logic [7:0]  mode_bin,
  output logic [31:0] mode_count
);

  // Operation kinds, one-hot
  localparam int UPDATE = 0;
  localparam int READ   = 1;
  localparam int HALVE  = 2;
  localparam int ZERO   = 3;

  logic [3:0]  issue_kind;
  logic [7:0]  issue_bin;
  logic [3:0]  fetch_kind;
  logic [7:0]  fetch_bin;
  logic [63:0] memory_word;
  logic [63:0] stored_word;
  logic        recent_match;
  logic        older_match;
  logic [3:0]  write_kind;
  logic [7:0]  write_bin;
  logic [31:0] stored_count;
  logic [31:0] current_count;
  logic [31:0] next_count;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        recent_valid;
  logic        recent_update;
  logic [7:0]  recent_bin;
  logic [31:0] recent_count;
  logic [31:0] older_count;

  // Issue stage, read address at the macro
  always_ff @(posedge clk_smp) begin
    if (rst || cancel) begin
      issue_kind <= '0;
    end else begin
      issue_kind <= {op_zero, op_halve, op_read, op_update};
    end
  end

  always_ff @(posedge clk_smp) begin
    issue_bin <= op_bin;
  end

  hist_ram u_ram (
    .clk           (clk_smp),
    .scan_en       (scan_en),
    .read_enable   (issue_kind[UPDATE] | issue_kind[READ] | issue_kind[HALVE]),
    .read_address  (issue_bin[7:1]),
    .read_data     (memory_word),
    .write_enable  (write_kind[UPDATE] | write_kind[HALVE] | write_kind[ZERO]),
    .write_address (write_bin[7:1]),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // Fetch stage, read data arriving
  always_ff @(posedge clk_smp) begin
    if (rst || cancel) begin
      fetch_kind <= '0;
    end else begin
      fetch_kind <= issue_kind;
    end
  end

  always_ff @(posedge clk_smp) begin
    fetch_bin <= issue_bin;
    stored_word <= memory_word;
  end

  // The word read by this operation misses the write-backs of the two
  // operations ahead of it, since one lands a cycle after the read and the
  // other on the read edge itself. Their counts come from the result
  // registers instead, the later operation first.
  always_ff @(posedge clk_smp) begin
    recent_match <= (write_kind[UPDATE] | write_kind[READ]) & (fetch_bin == write_bin);
    older_match <= recent_valid & (fetch_bin == recent_bin);
  end

  // Write stage
  always_ff @(posedge clk_smp) begin
    if (rst || cancel) begin
      write_kind <= '0;
    end else begin
      write_kind <= fetch_kind;
    end
  end

  always_ff @(posedge clk_smp) begin
    write_bin <= fetch_bin;
  end

  assign stored_count = write_bin[0] ? stored_word[63:32] : stored_word[31:0];

  always_comb begin
    if (recent_match) begin
      current_count = recent_count;
    end else if (older_match) begin
      current_count = older_count;
    end else begin
      current_count = stored_count;
    end
  end

  // Bin counts saturate, so in-flight updates after a walk request never wrap
  assign next_count = (current_count + 32'(write_kind[UPDATE])) | {32{&current_count}};

  always_comb begin
    if (write_kind[HALVE]) begin
      write_data = {1'b0, stored_word[63:33], 1'b0, stored_word[31:1]};
    end else if (write_kind[ZERO]) begin
      write_data = '0;
    end else begin
      write_data = {next_count, next_count};
    end
  end

  always_comb begin
    if (!write_kind[UPDATE]) begin
      write_mask = '1;
    end else if (write_bin[0]) begin
      write_mask = {{32{1'b1}}, {32{1'b0}}};
    end else begin
      write_mask = {{32{1'b0}}, {32{1'b1}}};
    end
  end

  // Result registers, forwarding sources
  always_ff @(posedge clk_smp) begin
    if (rst || cancel) begin
      recent_valid <= 1'b0;
      recent_update <= 1'b0;
      read_done <= 1'b0;
    end else begin
      recent_valid <= write_kind[UPDATE] | write_kind[READ];
      recent_update <= write_kind[UPDATE];
      read_done <= write_kind[READ];
    end
  end

  always_ff @(posedge clk_smp) begin
    recent_bin <= write_bin;
    recent_count <= next_count;
    older_count <= recent_count;
  end

  assign read_count = recent_count;

  // Running mode
  always_ff @(posedge clk_smp) begin
    if (rst || cancel) begin
      mode_bin <= '0;
      mode_count <= '0;
    end else if (mode_halve) begin
      mode_count <= {1'b0, mode_count[31:1]};
    end else if (recent_update && (recent_bin == mode_bin || recent_count > mode_count)) begin
      mode_bin <= recent_bin;
      mode_count <= recent_count;
    end
  end

  // Aging request
  always_ff @(posedge clk_smp) begin
    if (rst || cancel) begin
      aging_hit <= 1'b0;
    end else begin
      aging_hit <= recent_update & (recent_count >= aging_threshold);
    end
  end

  assign pending = (|issue_kind) | (|fetch_kind) | (|write_kind) | recent_update;

endmodule
