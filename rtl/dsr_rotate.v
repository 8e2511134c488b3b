// Byte rotator and ring write stage with per-bank addresses and the carried straddle bank.
module dsr_rotate (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         load,             // the update stage takes stage C
  input  wire         c_valid,
  input  wire         c_conn,
  input  wire [11:0]  c_start,          // DSN[11:0]
  input  wire [5:0]   c_end,            // (DSN + count)[5:0]
  input  wire [511:0] c_data,
  input  wire         may_write,
  input  wire         store,
  input  wire         trimmed,
  input  wire [5:0]   trim_pos,
  output wire         conflict,
  output wire [511:0] host_data,
  output reg          d_conn,
  output reg  [5:0]   d_block,
  output reg          carry_valid,
  output reg  [6:0]   carry_addr,
  output reg  [7:0]   ring_wen,
  output reg  [55:0]  ring_waddr,
  output reg  [511:0] ring_wdata,
  output reg  [63:0]  ring_wmask        // one bit per byte
);

  // Positions at or above pos, one bit per byte of the ring word.
  function [63:0] from_pos;
    input [5:0] pos;
    integer n;
    begin
      for (n = 0; n < 64; n = n + 1) begin
        from_pos[n] = (n >= pos);
      end
    end
  endfunction

  // Positions first to last - 1, wrapping from 63 to 0; first == last is a whole word.
  function [63:0] byte_run;
    input [5:0] first;
    input [5:0] last;
    begin
      if (first < last) begin
        byte_run = from_pos(first) & ~from_pos(last);
      end else begin
        byte_run = from_pos(first) | ~from_pos(last);
      end
    end
  endfunction

  // FIRST ROTATION: 32, 16 AND 8 BYTES
  wire [511:0] rotate32 = c_start[5] ? {c_data[255:0], c_data[511:256]} : c_data;
  wire [511:0] rotate16 = c_start[4] ? {rotate32[383:0], rotate32[511:384]} : rotate32;
  wire [511:0] rotate8 = c_start[3] ? {rotate16[447:0], rotate16[511:448]} : rotate16;
  wire [63:0]  c_run = byte_run(c_start[5:0], c_end);
  wire [7:0]   c_banks;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_touch
      assign c_banks[b] = |c_run[8*b +: 8];
    end
  endgenerate

  // UPDATE STAGE REGISTER
  reg [511:0] d_data;
  reg [5:0]   d_pos;
  reg [5:0]   d_endpos;
  reg [7:0]   d_banks;            // banks the untrimmed word touches
  wire        d_clk;

  dsr_clock_gate u_d_gate (
    .clk         (clk),
    .enable      (load && c_valid),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always @(posedge d_clk) begin
    d_data <= rotate8;
  end

  always @(posedge clk) begin
    if (load) begin
      d_conn <= c_conn;
      d_pos <= c_start[5:0];
      d_block <= c_start[11:6];
      d_endpos <= c_end;
      d_banks <= c_banks;
    end
  end

  // SECOND ROTATION: 4, 2 AND 1 BYTES
  wire [511:0] rotate4 = d_pos[2] ? {d_data[479:0], d_data[511:480]} : d_data;
  wire [511:0] rotate2 = d_pos[1] ? {rotate4[495:0], rotate4[511:496]} : rotate4;
  wire [511:0] rotate1 = d_pos[0] ? {rotate2[503:0], rotate2[511:504]} : rotate2;

  assign host_data = rotate1;

  // WRITE MASKS
  // Bytes below the word's start position belong to the next ring word. In the straddle bank they are carried to
  // the next cycle, where they merge with a following word at the same address or are written alone. The masks are
  // built for the whole word and for the trimmed word side by side, so the trim and store decisions come last.
  wire [2:0]  straddle = d_pos[5:3];
  wire [5:0]  next_block = d_block + 6'd1;
  wire [63:0] first_block = from_pos(d_pos);
  wire [63:0] word_run = byte_run(d_pos, d_endpos) & first_block;
  wire [63:0] trim_run = byte_run(trim_pos, d_endpos) & first_block;
  wire [63:0] word_spill = byte_run(d_pos, d_endpos) & ~first_block;
  wire [63:0] trim_spill = byte_run(trim_pos, d_endpos) & ~first_block;
  reg  [2:0]  carry_bank;
  reg  [7:0]  carry_mask;
  reg  [63:0] carry_data;

  wire [7:0]   next_wen;
  wire [55:0]  next_waddr;
  wire [511:0] next_wdata;
  wire [63:0]  next_wmask;

  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      localparam [2:0] BANK = b;
      wire       carry_here = carry_valid && (carry_bank == BANK);
      wire [7:0] word_whole = word_run[8*b +: 8] | ((BANK == straddle) ? 8'd0 : word_spill[8*b +: 8]);
      wire [7:0] word_trim = trim_run[8*b +: 8] | ((BANK == straddle) ? 8'd0 : trim_spill[8*b +: 8]);
      wire [7:0] word_bytes = trimmed ? word_trim : word_whole;
      wire       word_any = trimmed ? |word_trim : |word_whole;
      wire [7:0] write_bytes = (store ? word_bytes : 8'd0) | (carry_here ? carry_mask : 8'd0);
      wire [5:0] block = (BANK >= straddle) ? d_block : next_block;

      assign next_wmask[8*b +: 8] = write_bytes;
      assign next_wen[b] = (store && word_any) || (carry_here && (carry_mask != 8'd0));
      assign next_waddr[7*b +: 7] = carry_here ? carry_addr : {d_conn, block};

      genvar n;
      for (n = 0; n < 8; n = n + 1) begin : g_byte
        assign next_wdata[64*b+8*n +: 8] = (carry_here && carry_mask[n]) ? carry_data[8*n +: 8] : rotate1[64*b+8*n +: 8];
      end
    end
  endgenerate

  // CARRY
  wire [63:0] straddle_data = rotate1[64*straddle +: 64];
  wire [7:0]  word_carry = word_spill[8*straddle +: 8];
  wire [7:0]  trim_carry = trim_spill[8*straddle +: 8];
  wire [7:0]  carry_bytes = trimmed ? trim_carry : word_carry;
  wire        carry_next = store && (trimmed ? (trim_carry != 8'd0) : (word_carry != 8'd0));
  wire        carry_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
    end else begin
      carry_valid <= carry_next;
    end
  end

  // The carry registers load with any word that may write, which keeps the store decision off the gate enable;
  // carry_valid alone says whether the carry is taken.
  dsr_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (may_write),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always @(posedge carry_clk) begin
    carry_bank <= straddle;
    carry_addr <= {d_conn, next_block};
    carry_mask <= carry_bytes;
    carry_data <= straddle_data;
  end

  // A word that may write the carried bank at another address waits one cycle, and the carry is written alone.
  wire [5:0] carry_block_word = (carry_bank >= straddle) ? d_block : next_block;

  assign conflict = carry_valid && may_write && d_banks[carry_bank] && ({d_conn, carry_block_word} != carry_addr);

  // RING WRITE REGISTERS
  wire write_clk;

  // The write registers load with any word that may write or a carried bank, and ring_wen says which banks write.
  dsr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (may_write || carry_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      ring_wen <= 8'd0;
    end else begin
      ring_wen <= next_wen;
    end
  end

  always @(posedge write_clk) begin
    ring_waddr <= next_waddr;
    ring_wdata <= next_wdata;
    ring_wmask <= next_wmask;
  end

endmodule
