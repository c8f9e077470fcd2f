module bank_bad (clk, ce, we, addr, wdata, rdata);
  input clk;
  input ce;
  input we;
  input [7:0] addr;
  input [127:0] wdata;
  output [127:0] rdata;
  wire [127:0] q;

  fakeram_256x128 u_sram (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(q)
  );

  BUFx2_ASAP7_75t_L \u_out.buf0  (
    .A(q[0]),
    .Y(rdata[0])
  );
endmodule
