// ============================================================================
// tx_sched_port_checks.sv -- lane protocol assertions at the ports
// ============================================================================

`timescale 1ns/1ps

module tx_sched_port_checks (
  input logic        core_clk,
  input logic        axi_clk,
  input logic        core_armed,
  input logic        axi_armed,

  input logic        grant0_valid,
  input logic [63:0] grant0_data,
  input logic        grant0_ready,
  input logic        grant1_valid,
  input logic [63:0] grant1_data,
  input logic        grant1_ready,
  input logic        setup_valid,
  input logic        setup_ready,
  input logic        cmpl_valid,
  input logic        cmpl_ready,
  input logic [31:0] cmpl_data,
  input logic        desc_valid,
  input logic        desc_ready,
  input logic [95:0] desc_data,

  input logic        s_axi_awready,
  input logic        s_axi_wready,
  input logic        s_axi_arready,
  input logic        s_axi_bvalid,
  input logic        s_axi_bready,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic [15:0] scan_out
);

  // ------------------------------------------------------------------------
  // Core lanes
  // ------------------------------------------------------------------------
  desc_held: assert property (@(posedge core_clk) disable iff (!core_armed)
    desc_valid && !desc_ready |=> desc_valid && $stable(desc_data))
    else $error("desc_valid dropped or desc_data changed before the transfer");

  cmpl_held: assert property (@(posedge core_clk) disable iff (!core_armed)
    cmpl_valid && !cmpl_ready |=> cmpl_valid && $stable(cmpl_data))
    else $error("cmpl_valid dropped or cmpl_data changed before the transfer");

  desc_bytes: assert property (@(posedge core_clk) disable iff (!core_armed)
    desc_valid |-> desc_data[48:36] >= 13'd1 && desc_data[48:36] <= 13'd4096)
    else $error("descriptor bytes %0d outside 1..4096", desc_data[48:36]);

  desc_last: assert property (@(posedge core_clk) disable iff (!core_armed)
    desc_valid |-> desc_data[60] == (desc_data[84:61] == 24'd0))
    else $error("descriptor last flag disagrees with remaining");

  core_known: assert property (@(posedge core_clk) disable iff (!core_armed)
    !$isunknown({desc_valid, cmpl_valid, grant0_ready, grant1_ready, setup_ready}))
    else $error("unknown valid or ready on a core lane");

  desc_known: assert property (@(posedge core_clk) disable iff (!core_armed)
    desc_valid |-> !$isunknown(desc_data))
    else $error("unknown data on a valid descriptor");

  cmpl_known: assert property (@(posedge core_clk) disable iff (!core_armed)
    cmpl_valid |-> !$isunknown(cmpl_data))
    else $error("unknown data on a valid completion");

  // ------------------------------------------------------------------------
  // Register interface
  // ------------------------------------------------------------------------
  b_held: assert property (@(posedge axi_clk) disable iff (!axi_armed)
    s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else $error("bvalid dropped or bresp changed before the transfer");

  r_held: assert property (@(posedge axi_clk) disable iff (!axi_armed)
    s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rdata) && $stable(s_axi_rresp))
    else $error("rvalid dropped or R data changed before the transfer");

  axi_known: assert property (@(posedge axi_clk) disable iff (!axi_armed)
    !$isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
    else $error("unknown valid or ready on the register interface");

  b_known: assert property (@(posedge axi_clk) disable iff (!axi_armed)
    s_axi_bvalid |-> !$isunknown(s_axi_bresp))
    else $error("unknown write response");

  r_known: assert property (@(posedge axi_clk) disable iff (!axi_armed)
    s_axi_rvalid |-> !$isunknown({s_axi_rdata, s_axi_rresp}))
    else $error("unknown read response");

endmodule
