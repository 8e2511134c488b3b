// Ingress skid, steering by connection against slice credits, and the broadcast along the spine.
module dsr_steer (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          port_rst_n,
  input  wire          scan_en,

  input  wire          in_valid,
  output reg           in_ready,
  input  wire [511:0]  in_data,
  input  wire [127:0]  in_meta,

  input  wire          cmd_valid,
  input  wire [1:0]    cmd_code,
  input  wire [3:0]    cmd_conn,
  input  wire [63:0]   cmd_dsn,
  output wire          cmd_taken,

  input  wire [7:0]    slice_credit,
  output wire [7:0]    slice_valid,
  output wire [3:0]    column_cmd,
  output wire [2047:0] column_data,
  output wire [511:0]  column_meta,

  output reg           core_ready,
  output reg           evt_in
);

  // INGRESS SKID

  // Two word slots used as a ring: an accepted word goes to write_slot, the oldest word is read from read_slot.
  // A free slot loads the port's word on every edge, valid or not, so the 1,280 word registers' enables are the
  // slots' own valid flops, and neither in_valid nor the credit check reaches them. A word taken without a valid
  // flag is never read. With one main and one skid register, the main word's enable came from main_send, the
  // credit of the slice that the main word names: it missed the period by 176.4 ps on the global routes
  // (run t10), as in_valid had before it (68.6 ps, run t7) and main_send behind the skid word (208 ps, run t8).

  reg  [1:0]   slot_valid;
  reg          write_slot;
  reg          read_slot;
  wire [639:0] slot_word [0:1];
  wire [1:0]   slot_valid_next;

  wire         main_valid;
  wire [511:0] main_data;
  wire [127:0] main_meta;
  wire         skid_valid_next;

  wire [7:0]   credit_ok;
  wire         accept;
  wire [2:0]   main_slice;
  wire         main_send;

  assign accept = in_valid & in_ready;
  assign main_valid = slot_valid[read_slot];
  assign {main_meta, main_data} = slot_word[read_slot];
  assign main_slice = main_meta[3:1];
  assign main_send = main_valid & credit_ok[main_slice];

  // in_ready is high only while a slot is free, and then the free slot is write_slot.
  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : gen_skid_slot
      reg [639:0] word;

      assign slot_valid_next[s] = (slot_valid[s] & ~(main_send & (read_slot == s))) | (accept & (write_slot == s));

      always @(posedge clk) begin
        if (!slot_valid[s])
          word <= {in_meta, in_data};
      end

      assign slot_word[s] = word;
    end
  endgenerate

  // Both slots will hold a word after this edge.
  assign skid_valid_next = &slot_valid_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      write_slot <= write_slot ^ accept;
      read_slot <= read_slot ^ main_send;
    end
  end

  // A pending command closes the port so that it is ordered behind every word already taken.
  always @(posedge clk) begin
    if (!port_rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= core_ready & ~cmd_valid & ~skid_valid_next;
  end

  always @(posedge clk) begin
    if (!rst_n)
      evt_in <= 1'b0;
    else
      evt_in <= accept;
  end

  // COMMAND INSERTION

  wire [2:0]   cmd_slice;
  wire         cmd_issue;
  wire [127:0] cmd_meta;

  assign cmd_slice = cmd_conn[3:1];
  assign cmd_issue = cmd_valid & ~in_ready & ~(|slot_valid) & credit_ok[cmd_slice];
  assign cmd_taken = cmd_issue;
  assign cmd_meta = {32'd0, cmd_dsn, 24'd0, cmd_conn, 2'd0, cmd_code};

  // SLICE CREDITS

  wire         steer_load;
  wire [2:0]   steer_target;
  reg  [7:0]   credit_seen;

  assign steer_load = main_send | cmd_issue;
  assign steer_target = cmd_issue ? cmd_slice : main_slice;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_credit
      reg  [3:0] count;
      reg        nonzero;
      wire       spend;

      assign spend = steer_load & (steer_target == k);
      assign credit_ok[k] = nonzero;

      always @(posedge clk) begin
        if (!rst_n) begin
          count <= 4'd0;
          nonzero <= 1'b0;
        end else begin
          if (slice_credit[k] & ~spend)
            count <= count + 4'd1;
          else if (spend & ~slice_credit[k])
            count <= count - 4'd1;
          nonzero <= slice_credit[k] | (count > 4'd1) | ((count == 4'd1) & ~spend);
        end
      end
    end
  endgenerate

  // A slice returns its first credit only after its DSS table clear, so the port opens once every slice has.
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= 8'd0;
      core_ready <= 1'b0;
    end else begin
      credit_seen <= credit_seen | slice_credit;
      core_ready <= &credit_seen;
    end
  end

  // STEERING REGISTER

  reg          steer_valid;
  reg  [2:0]   steer_slice;
  reg          steer_cmd;
  reg  [127:0] steer_meta;
  reg  [511:0] steer_data;
  wire         steer_clk;

  always @(posedge clk) begin
    if (!rst_n)
      steer_valid <= 1'b0;
    else
      steer_valid <= steer_load;
  end

  dsr_clock_gate u_steer_gate (
    .clk         (clk),
    .enable      (steer_load),
    .test_enable (scan_en),
    .gated_clk   (steer_clk)
  );

  always @(posedge steer_clk) begin
    steer_slice <= steer_target;
    steer_cmd <= cmd_issue;
    steer_meta <= cmd_issue ? cmd_meta : main_meta;
    steer_data <= main_data;
  end

  // SPINE BROADCAST

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : gen_column
      reg  [1:0]   valid;
      reg          cmd;
      reg  [127:0] meta;
      reg  [511:0] data;
      wire         load;
      wire         column_clk;

      assign load = steer_valid & (steer_slice[2:1] == c);

      always @(posedge clk) begin
        if (!rst_n)
          valid <= 2'b00;
        else
          valid <= {load & steer_slice[0], load & ~steer_slice[0]};
      end

      dsr_clock_gate u_column_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
      );

      always @(posedge column_clk) begin
        cmd <= steer_cmd;
        meta <= steer_meta;
        data <= steer_data;
      end

      assign slice_valid[2*c+1:2*c] = valid;
      assign column_cmd[c] = cmd;
      assign column_meta[128*c+127:128*c] = meta;
      assign column_data[512*c+511:512*c] = data;
    end
  endgenerate

endmodule
