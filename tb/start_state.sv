// Start-up state for scripts/start_state.sh: u_regs left in a TABLE_DATA wait with the
// second ERROR cycle pending and the fabric reset not yet through the handshake, as the
// final netlist of backend-11 started from the seed1 draw.
module start_state;
  initial begin
    force mastic_ilv_tb.dut.u_regs.phase = mastic_ilv_tb.dut.u_regs.PHASE_CAPTURE;
    force mastic_ilv_tb.dut.u_regs.error_first = 1'b0;
    force mastic_ilv_tb.dut.u_regs.error_second = 1'b1;
    force mastic_ilv_tb.dut.u_cpl_sync.fab_rst = 1'b0;
`ifdef START_STATE_BLOCKED_BEFORE
    force mastic_ilv_tb.dut.u_regs.blocked_before = 1'b0;
`endif
    #0.2;
    release mastic_ilv_tb.dut.u_regs.phase;
    release mastic_ilv_tb.dut.u_regs.error_first;
    release mastic_ilv_tb.dut.u_regs.error_second;
    release mastic_ilv_tb.dut.u_cpl_sync.fab_rst;
`ifdef START_STATE_BLOCKED_BEFORE
    release mastic_ilv_tb.dut.u_regs.blocked_before;
`endif
    $display("START_STATE phase %0d error_first %b error_second %b fab_rst %b",
             mastic_ilv_tb.dut.u_regs.phase, mastic_ilv_tb.dut.u_regs.error_first,
             mastic_ilv_tb.dut.u_regs.error_second, mastic_ilv_tb.dut.u_cpl_sync.fab_rst);
  end
endmodule

bind mastic_ilv_tb start_state u_start_state();
