// Reorder ring: eight banks of 128 words, bank b holding bytes 8b to 8b+7 of every 64-byte ring word.
module dsr_ring (
  input  wire         clk,
  input  wire [7:0]   wen,
  input  wire [55:0]  waddr,
  input  wire [511:0] wdata,
  input  wire [63:0]  wmask,          // one bit per byte
  input  wire         ren,
  input  wire [6:0]   raddr,
  output wire [511:0] rdata
);

  genvar b;
  genvar n;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      wire [63:0] bit_mask;

      for (n = 0; n < 8; n = n + 1) begin : g_byte
        assign bit_mask[8*n +: 8] = {8{wmask[8*b+n]}};
      end

      dsr_sram_128x64 u_bank (
        .clk   (clk),
        .ren   (ren),
        .raddr (raddr),
        .rdata (rdata[64*b +: 64]),
        .wen   (wen[b]),
        .waddr (waddr[7*b +: 7]),
        .wdata (wdata[64*b +: 64]),
        .wmask (bit_mask)
      );
    end
  endgenerate

endmodule
