module dsr_other (clk);
 input clk;
endmodule
