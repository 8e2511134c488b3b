// Slice input without the reset of its credit output, a known-bad input for scripts/reset_xcheck.py.
module dsr_slice_in (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire         in_cmd,
  input  wire [511:0] in_data,
  input  wire [127:0] in_meta,
  output reg          in_credit,
  input  wire         clear_done,
  input  wire         stall,
  input  wire         hold,
  input  wire         cmd_done,
  output wire         issue_valid,
  output wire         issue_cmd,
  output wire [511:0] issue_data,
  output wire [127:0] issue_meta
);

  // Eight entries cover the credit round trip through the steering, so one slice can take a word per cycle.
  localparam FIFO_DEPTH = 8;
  localparam WORD_BITS = 641;

  // PORT REGISTER
  reg                  port_valid;
  reg [WORD_BITS-1:0]  port_word;
  wire                 port_clk;

  dsr_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always @(posedge port_clk) begin
    port_word <= {in_cmd, in_meta, in_data};
  end

  // FIFO CONTROL
  reg  [2:0] write_ptr;
  reg  [2:0] read_ptr;
  reg  [3:0] fill;
  reg        fence;            // a command is in the pipeline
  wire       fifo_empty = (fill == 4'd0);
  wire       fifo_read;
  wire       fifo_write;

  assign issue_valid = (port_valid || !fifo_empty) && clear_done && !fence && !stall && !hold;
  assign fifo_read = issue_valid && !fifo_empty;
  assign fifo_write = port_valid && !(issue_valid && fifo_empty);

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      fill <= 4'd0;
    end else begin
      if (fifo_write) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (fifo_read) begin
        read_ptr <= read_ptr + 3'd1;
      end
      fill <= fill + {3'd0, fifo_write} - {3'd0, fifo_read};
    end
  end

  // FIFO ENTRIES
  wire [WORD_BITS-1:0] entry_word [0:FIFO_DEPTH-1];

  genvar i;
  generate
    for (i = 0; i < FIFO_DEPTH; i = i + 1) begin : g_entry
      localparam [2:0] INDEX = i;
      wire                 entry_clk;
      reg [WORD_BITS-1:0]  word;

      dsr_clock_gate u_gate (
        .clk         (clk),
        .enable      (fifo_write && (write_ptr == INDEX)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= port_word;
      end

      assign entry_word[i] = word;
    end
  endgenerate

  // ISSUE
  wire [WORD_BITS-1:0] head_word = fifo_empty ? port_word : entry_word[read_ptr];

  assign issue_cmd = head_word[640];
  assign issue_meta = head_word[639:512];
  assign issue_data = head_word[511:0];

  // Nothing issues behind a command until it has taken effect, so later words see its connection state and mappings.
  always @(posedge clk) begin
    if (!rst_n) begin
      fence <= 1'b0;
    end else if (issue_valid && issue_cmd) begin
      fence <= 1'b1;
    end else if (cmd_done) begin
      fence <= 1'b0;
    end
  end

  // CREDITS
  reg       started;
  reg [3:0] credits_owed;
  wire      credit_pulse = (credits_owed != 4'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      credits_owed <= 4'd0;
    end else begin
      in_credit <= credit_pulse;
      if (clear_done && !started) begin
        started <= 1'b1;
        credits_owed <= 4'd8;
      end else begin
        credits_owed <= credits_owed + {3'd0, issue_valid} - {3'd0, credit_pulse};
      end
    end
  end

endmodule
