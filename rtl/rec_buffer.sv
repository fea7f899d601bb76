// ============================================================================
// rec_buffer.sv : 512-record buffer in two banks
// ============================================================================

module rec_buffer
  import trg_pkg::*;
(
  input  logic                   clk_smp,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   rec_valid,
  input  logic [RECORD_BITS-1:0] rec_data,
  input  logic                   low_read,
  input  logic                   high_read,
  input  logic                   lost_clear,
  output logic                   read_done,
  output logic [31:0]            read_word,
  output logic [9:0]             count,
  output logic [31:0]            lost
);

  localparam int INDEX_BITS = $clog2(RECORD_DEPTH);

  // ==========================================================================
  // Write side
  // ==========================================================================

  // count reaches RECORD_DEPTH only when full, which sets its top bit alone
  logic                  full;
  logic                  store;
  logic                  remove;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;

  assign full  = count[INDEX_BITS];
  assign store = rec_valid && !full;

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      write_index <= '0;
    end else if (store) begin
      write_index <= write_index + INDEX_BITS'(1);
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      count <= '0;
    end else if (store && !remove) begin
      count <= count + 10'd1;
    end else if (remove && !store) begin
      count <= count - 10'd1;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst || lost_clear) begin
      lost <= '0;
    end else if (rec_valid && full && lost != '1) begin
      lost <= lost + 32'd1;
    end
  end

  // ==========================================================================
  // Low word read
  // ==========================================================================

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ISSUE,
    READ_CAPTURE
  } read_state_t;

  read_state_t read_state;
  logic        empty;
  logic        bank_busy;
  logic        issue;
  logic        empty_answer;

  assign empty        = count == '0;
  assign bank_busy    = store && write_index[0] == read_index[0];
  assign issue        = read_state == READ_ISSUE && !empty && !bank_busy;
  assign empty_answer = read_state == READ_ISSUE && empty;

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      read_state <= READ_IDLE;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (low_read) begin
            read_state <= READ_ISSUE;
          end
        end
        READ_ISSUE: begin
          if (issue) begin
            read_state <= READ_CAPTURE;
          end else if (empty_answer) begin
            read_state <= READ_IDLE;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [1:0]             bank_enable;
  logic [1:0]             bank_write;
  logic [7:0]             bank_address [2];
  logic [RECORD_BITS-1:0] bank_rdata   [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank]   = store && write_index[0] == 1'(bank);
      bank_enable[bank]  = bank_write[bank] || (issue && read_index[0] == 1'(bank));
      bank_address[bank] = bank_write[bank] ? write_index[INDEX_BITS-1:1] : read_index[INDEX_BITS-1:1];
    end
  end

  rec_ram u_bank0 (
    .clk     (clk_smp),
    .scan_en (scan_en),
    .enable  (bank_enable[0]),
    .write   (bank_write[0]),
    .address (bank_address[0]),
    .wdata   (rec_data),
    .rdata   (bank_rdata[0])
  );

  rec_ram u_bank1 (
    .clk     (clk_smp),
    .scan_en (scan_en),
    .enable  (bank_enable[1]),
    .write   (bank_write[1]),
    .address (bank_address[1]),
    .wdata   (rec_data),
    .rdata   (bank_rdata[1])
  );

  // ==========================================================================
  // Captured words
  // ==========================================================================

  // The macro's read data goes straight into registers, because its clock to
  // output time leaves little of the cycle.
  logic [RECORD_BITS-1:0] record_read;
  logic                   capture;
  logic                   low_pending;
  logic [31:0]            high_word;
  logic                   word_clk;

  assign record_read = read_index[0] ? bank_rdata[1] : bank_rdata[0];
  assign capture     = read_state == READ_CAPTURE;
  assign remove      = high_read && low_pending;

  clock_gate u_word_gate (
    .clk       (clk_smp),
    .enable    (capture | empty_answer | high_read | rst),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (rst || empty_answer) begin
      high_word <= '0;
      read_word <= '0;
    end else if (capture) begin
      high_word <= record_read[63:32];
      read_word <= record_read[31:0];
    end else begin
      read_word <= high_word;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      read_done   <= 1'b0;
      low_pending <= 1'b0;
      read_index  <= '0;
    end else begin
      read_done <= capture || empty_answer || high_read;
      if (capture) begin
        low_pending <= 1'b1;
      end else if (empty_answer || high_read) begin
        low_pending <= 1'b0;
      end
      if (remove) begin
        read_index <= read_index + INDEX_BITS'(1);
      end
    end
  end

endmodule
