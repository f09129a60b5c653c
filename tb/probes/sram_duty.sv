// ============================================================================
// sram_duty.sv -- SRAM enable duty of each bank
// ============================================================================

module sram_duty_probe (
  input logic clk,
  input logic rst,
  input logic a_enable,
  input logic b_enable,
  input logic a_write,
  input logic b_write,
  input logic a_clock,
  input logic b_clock
);

  longint unsigned cycles;
  longint unsigned a_cycles;
  longint unsigned b_cycles;
  longint unsigned a_writes;
  longint unsigned b_writes;
  longint unsigned a_clocks;
  longint unsigned b_clocks;

  initial begin
    cycles   = 0;
    a_cycles = 0;
    b_cycles = 0;
    a_writes = 0;
    b_writes = 0;
    a_clocks = 0;
    b_clocks = 0;
  end

  always @(posedge clk) begin
    cycles   <= cycles + 1;
    a_cycles <= a_cycles + (a_enable === 1'b1 ? 1 : 0);
    b_cycles <= b_cycles + (b_enable === 1'b1 ? 1 : 0);
    a_writes <= a_writes + (a_enable === 1'b1 && a_write === 1'b1 ? 1 : 0);
    b_writes <= b_writes + (b_enable === 1'b1 && b_write === 1'b1 ? 1 : 0);
    a_clocks <= a_clocks + (a_clock === 1'b1 ? 1 : 0);
    b_clocks <= b_clocks + (b_clock === 1'b1 ? 1 : 0);
  end

  final begin
    $display("SRAM_DUTY %m cycles %0d a %0d b %0d a_writes %0d b_writes %0d a_clocks %0d b_clocks %0d",
             cycles, a_cycles, b_cycles, a_writes, b_writes, a_clocks, b_clocks);
  end

endmodule

bind bank sram_duty_probe u_sram_duty (
  .clk      (clk),
  .rst      (rst),
  .a_enable (sram_a_ce),
  .b_enable (sram_b_ce),
  .a_write  (sram_a_we),
  .b_write  (sram_b_we),
  .a_clock  (sram_a_clock_enable),
  .b_clock  (sram_b_clock_enable)
);
