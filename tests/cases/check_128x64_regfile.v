module staging_lane (rclk,
    wclk,
    ren,
    wen,
    raddr,
    waddr,
    wdata,
    rdata);
 input rclk;
 input wclk;
 input ren;
 input wen;
 input [6:0] raddr;
 input [6:0] waddr;
 input [63:0] wdata;
 output [63:0] rdata;

 fakeregfile_128x64 u_bank (.rclk(rclk),
    .wclk(wclk),
    .ren_in(ren),
    .wen_in(wen),
    .raddr_in(raddr),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in(64'hffffffffffffffff),
    .rdata_out(rdata));
endmodule
