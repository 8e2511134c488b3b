// Egress buffer and output register at the east end of the release bus.
module dsr_egress #(
  parameter ENTRIES = 5
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_rst_n,
  input  wire         scan_en,

  input  wire         bus_valid,
  input  wire [511:0] bus_data,
  input  wire [95:0]  bus_desc,

  output reg          out_valid,
  input  wire         out_ready,
  output wire [511:0] out_data,
  output wire [95:0]  out_desc
);

  localparam WIDTH = 608;

  reg  [2:0]             write_pointer;
  reg  [2:0]             read_pointer;
  reg  [2:0]             count;
  wire [ENTRIES*WIDTH-1:0] entries;

  wire                   have_entry;
  wire                   out_free;
  wire                   out_load;
  wire                   buffer_read;
  wire                   buffer_write;
  wire [WIDTH-1:0]       head;
  wire [WIDTH-1:0]       next_word;

  // The arbiter reserves a place for every word in flight, so the bus never finds the buffer full.
  assign have_entry = count != 3'd0;
  assign out_free = ~out_valid | out_ready;
  assign out_load = out_free & (have_entry | bus_valid);
  assign buffer_read = out_free & have_entry;
  assign buffer_write = bus_valid & (have_entry | ~out_free);

  // POINTERS

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
    end else begin
      if (buffer_write)
        write_pointer <= (write_pointer == ENTRIES - 1) ? 3'd0 : write_pointer + 3'd1;
      if (buffer_read)
        read_pointer <= (read_pointer == ENTRIES - 1) ? 3'd0 : read_pointer + 3'd1;
      if (buffer_write & ~buffer_read)
        count <= count + 3'd1;
      else if (buffer_read & ~buffer_write)
        count <= count - 3'd1;
    end
  end

  // ENTRIES

  genvar i;
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : gen_entry
      reg  [WIDTH-1:0] word;
      wire             entry_clk;

      dsr_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (buffer_write & (write_pointer == i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= {bus_desc, bus_data};
      end

      assign entries[WIDTH*i+WIDTH-1:WIDTH*i] = word;
    end
  endgenerate

  // OUTPUT REGISTER

  assign head = entries[read_pointer*WIDTH +: WIDTH];
  assign next_word = have_entry ? head : {bus_desc, bus_data};

  // The port flop enters reset one cycle ahead of the buffer, so out_valid is low two or three cycles after the
  // reset port falls. The word it drops is lost with the rest of the core state.
  always @(posedge clk) begin
    if (!port_rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= ~out_free | have_entry | bus_valid;
  end

  dsr_gated_register #(.WIDTH(WIDTH)) u_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .d           (next_word),
    .q           ({out_desc, out_data})
  );

endmodule
