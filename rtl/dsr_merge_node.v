// Release bus node of one slice column, with the grant delay for its two slices.
module dsr_merge_node #(
  parameter COLUMN = 0,
  parameter INPUT_REGISTERED = 0,
  parameter OUTPUT_REGISTERED = 0
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire [1:0]    decision,      // arrival slots won, one per slice
  output wire [1:0]    slice_grant,
  input  wire [1:0]    slice_valid,
  input  wire [1023:0] slice_data,
  input  wire [191:0]  slice_desc,

  input  wire          bus_in_valid,
  input  wire [511:0]  bus_in_data,
  input  wire [95:0]   bus_in_desc,
  output wire          bus_out_valid,
  output wire [511:0]  bus_out_data,
  output wire [95:0]   bus_out_desc
);

  // The two east columns sit one bus register closer to the egress buffer, so their grants wait a cycle more.
  localparam GRANT_STAGES = (COLUMN < 2) ? 1 : 2;
  localparam [2:0] SLICE_A = 2 * COLUMN;
  localparam [2:0] SLICE_B = 2 * COLUMN + 1;

  // GRANT DELAY

  reg [1:0] grant_first;

  always @(posedge clk) begin
    if (!rst_n)
      grant_first <= 2'b00;
    else
      grant_first <= decision;
  end

  generate
    if (GRANT_STAGES == 2) begin : gen_grant_second
      reg [1:0] grant_second;

      always @(posedge clk) begin
        if (!rst_n)
          grant_second <= 2'b00;
        else
          grant_second <= grant_first;
      end

      assign slice_grant = grant_second;
    end else begin : gen_grant_first
      assign slice_grant = grant_first;
    end
  endgenerate

  // AND-OR MERGE

  wire         input_valid;
  wire [95:0]  desc_a;
  wire [95:0]  desc_b;
  wire         merged_valid;
  wire [511:0] merged_data;
  wire [95:0]  merged_desc;

  // A registered input keeps its last word while idle, so it is masked. A combinational input is already zero.
  assign input_valid = INPUT_REGISTERED ? bus_in_valid : 1'b1;

  // A slice's out_valid is high exactly the cycle after an edge at which its grant was high (slice boundary), so
  // the node masks the slices' words with its own copy of the grant, one edge later. Behind the slice's out_valid
  // pin, the masks of the 608 word bits missed the period by up to 103.8 ps on the global routes (run t10). The
  // slices' out_valid still marks the bus word valid.
  reg [1:0] slice_shown;

  always @(posedge clk) begin
    if (!rst_n)
      slice_shown <= 2'b00;
    else
      slice_shown <= slice_grant;
  end

  assign desc_a = {slice_desc[95:4], SLICE_A, slice_desc[0]};
  assign desc_b = {slice_desc[191:100], SLICE_B, slice_desc[96]};

  // A slice that shows a word on any other cycle would have it masked off or merged with another.
  // The check starts once the reset has acted: from a random start, rst_n itself (the output of a
  // synchronous reset synchronizer) can read high on the first edges, before any register was reset.
  // reset_seen only serves the check; synthesis removes it with the assertion.
  reg reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end
  always @(posedge clk) begin
    if (rst_n && reset_seen)
      assert (slice_valid == slice_shown);
  end

  assign merged_valid = bus_in_valid | slice_valid[0] | slice_valid[1];
  assign merged_data = ({512{input_valid}} & bus_in_data)
                     | ({512{slice_shown[0]}} & slice_data[511:0])
                     | ({512{slice_shown[1]}} & slice_data[1023:512]);
  assign merged_desc = ({96{input_valid}} & bus_in_desc)
                     | ({96{slice_shown[0]}} & desc_a)
                     | ({96{slice_shown[1]}} & desc_b);

  // BUS REGISTER

  generate
    if (OUTPUT_REGISTERED) begin : gen_register
      reg          valid_q;
      reg  [511:0] data_q;
      reg  [95:0]  desc_q;
      wire         bus_clk;

      always @(posedge clk) begin
        if (!rst_n)
          valid_q <= 1'b0;
        else
          valid_q <= merged_valid;
      end

      dsr_clock_gate u_bus_gate (
        .clk         (clk),
        .enable      (merged_valid),
        .test_enable (scan_en),
        .gated_clk   (bus_clk)
      );

      always @(posedge bus_clk) begin
        data_q <= merged_data;
        desc_q <= merged_desc;
      end

      assign bus_out_valid = valid_q;
      assign bus_out_data = data_q;
      assign bus_out_desc = desc_q;
    end else begin : gen_pass
      assign bus_out_valid = merged_valid;
      assign bus_out_data = merged_data;
      assign bus_out_desc = merged_desc;
    end
  endgenerate

endmodule
