// Release merge: round-robin arrival-slot arbiter, column nodes and the egress buffer.
module dsr_merge (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          port_rst_n,
  input  wire          scan_en,

  input  wire [7:0]    slice_avail,
  output wire [7:0]    slice_grant,
  input  wire [7:0]    slice_valid,
  input  wire [4095:0] slice_data,
  input  wire [767:0]  slice_desc,

  output wire          out_valid,
  input  wire          out_ready,
  output wire [511:0]  out_data,
  output wire [95:0]   out_desc,

  output reg           evt_out
);

  localparam EGRESS_ENTRIES = 5;
  localparam [2:0] EGRESS_SLOTS = EGRESS_ENTRIES + 1;   // buffer entries and the output register

  // ANNOUNCED WORDS

  wire [7:0] request;
  wire [7:0] grant;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_avail
      reg [7:0] count;
      reg       nonzero;

      always @(posedge clk) begin
        if (!rst_n) begin
          count <= 8'd0;
          nonzero <= 1'b0;
        end else begin
          if (slice_avail[k] & ~grant[k])
            count <= count + 8'd1;
          else if (grant[k] & ~slice_avail[k])
            count <= count - 8'd1;
          nonzero <= slice_avail[k] | (count > 8'd1) | ((count == 8'd1) & ~grant[k]);
        end
      end

      assign request[k] = nonzero;
    end
  endgenerate

  // ROUND ROBIN

  reg  [7:0] priority_mask;   // slices after the last one granted
  reg  [7:0] decision;
  reg  [2:0] free_slots;      // without the word sent at the last edge
  reg        slots_left;      // free_slots above zero
  wire       space;
  wire [7:0] eligible;
  wire [7:0] preferred;
  wire [7:0] candidates;
  wire       issue;
  wire       sent;

  assign eligible = request & {8{space}};
  assign preferred = eligible & priority_mask;
  assign candidates = (|preferred) ? preferred : eligible;
  assign grant = candidates & (~candidates + 8'd1);
  assign issue = |eligible;

  always @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= 8'd0;
      decision <= 8'd0;
    end else begin
      if (issue)
        priority_mask <= ~(grant | (grant - 8'd1));
      decision <= grant;
    end
  end

  // EGRESS SPACE

  reg  [2:0] slots_next;

  // A word that leaves returns its slot one cycle late, through evt_out, so out_ready reaches only a flop. The
  // space seen in a cycle counts that slot already.
  assign sent = out_valid & out_ready;
  assign space = evt_out | slots_left;

  always @(*) begin
    if (evt_out & ~issue)
      slots_next = free_slots + 3'd1;
    else if (issue & ~evt_out)
      slots_next = free_slots - 3'd1;
    else
      slots_next = free_slots;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= EGRESS_SLOTS;
      slots_left <= 1'b1;
    end else begin
      free_slots <= slots_next;
      slots_left <= slots_next != 3'd0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      evt_out <= 1'b0;
    else
      evt_out <= sent;
  end

  // RELEASE BUS

  // The bus is registered after column 1 and again at the egress buffer, which stands in the east column
  // behind column 3. Every word granted at one edge reaches the egress buffer four edges later.

  wire         bus_valid_0;
  wire [511:0] bus_data_0;
  wire [95:0]  bus_desc_0;
  wire         bus_valid_1;
  wire [511:0] bus_data_1;
  wire [95:0]  bus_desc_1;
  wire         bus_valid_2;
  wire [511:0] bus_data_2;
  wire [95:0]  bus_desc_2;
  wire         bus_valid_3;
  wire [511:0] bus_data_3;
  wire [95:0]  bus_desc_3;

  dsr_merge_node #(.COLUMN(0), .INPUT_REGISTERED(0), .OUTPUT_REGISTERED(0)) u_node_0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .decision      (decision[1:0]),
    .slice_grant   (slice_grant[1:0]),
    .slice_valid   (slice_valid[1:0]),
    .slice_data    (slice_data[1023:0]),
    .slice_desc    (slice_desc[191:0]),
    .bus_in_valid  (1'b0),
    .bus_in_data   (512'd0),
    .bus_in_desc   (96'd0),
    .bus_out_valid (bus_valid_0),
    .bus_out_data  (bus_data_0),
    .bus_out_desc  (bus_desc_0)
  );

  dsr_merge_node #(.COLUMN(1), .INPUT_REGISTERED(0), .OUTPUT_REGISTERED(1)) u_node_1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .decision      (decision[3:2]),
    .slice_grant   (slice_grant[3:2]),
    .slice_valid   (slice_valid[3:2]),
    .slice_data    (slice_data[2047:1024]),
    .slice_desc    (slice_desc[383:192]),
    .bus_in_valid  (bus_valid_0),
    .bus_in_data   (bus_data_0),
    .bus_in_desc   (bus_desc_0),
    .bus_out_valid (bus_valid_1),
    .bus_out_data  (bus_data_1),
    .bus_out_desc  (bus_desc_1)
  );

  dsr_merge_node #(.COLUMN(2), .INPUT_REGISTERED(1), .OUTPUT_REGISTERED(0)) u_node_2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .decision      (decision[5:4]),
    .slice_grant   (slice_grant[5:4]),
    .slice_valid   (slice_valid[5:4]),
    .slice_data    (slice_data[3071:2048]),
    .slice_desc    (slice_desc[575:384]),
    .bus_in_valid  (bus_valid_1),
    .bus_in_data   (bus_data_1),
    .bus_in_desc   (bus_desc_1),
    .bus_out_valid (bus_valid_2),
    .bus_out_data  (bus_data_2),
    .bus_out_desc  (bus_desc_2)
  );

  dsr_merge_node #(.COLUMN(3), .INPUT_REGISTERED(0), .OUTPUT_REGISTERED(0)) u_node_3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .decision      (decision[7:6]),
    .slice_grant   (slice_grant[7:6]),
    .slice_valid   (slice_valid[7:6]),
    .slice_data    (slice_data[4095:3072]),
    .slice_desc    (slice_desc[767:576]),
    .bus_in_valid  (bus_valid_2),
    .bus_in_data   (bus_data_2),
    .bus_in_desc   (bus_desc_2),
    .bus_out_valid (bus_valid_3),
    .bus_out_data  (bus_data_3),
    .bus_out_desc  (bus_desc_3)
  );

  // EGRESS

  dsr_egress #(.ENTRIES(EGRESS_ENTRIES)) u_egress (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .bus_valid  (bus_valid_3),
    .bus_data   (bus_data_3),
    .bus_desc   (bus_desc_3),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_desc   (out_desc)
  );

endmodule
