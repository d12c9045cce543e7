// Clock edges of each histogram SRAM port, with the enables the macro samples on them

module sram_activity_monitor (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN,
  input wire B_CLK,
  input wire B_MEN,
  input wire B_WEN,
  input wire B_REN
);

  always @(posedge A_CLK)
    $display("SRAM_EDGE %m A %0.3f %b %b %b", $realtime, A_MEN, A_REN, A_WEN);

  always @(posedge B_CLK)
    $display("SRAM_EDGE %m B %0.3f %b %b %b", $realtime, B_MEN, B_REN, B_WEN);

  final
    $display("SRAM_END %m %0.3f", $realtime);

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_activity_monitor u_activity (.*);
