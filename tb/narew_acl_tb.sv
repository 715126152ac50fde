`timescale 1ns/1ps

module narew_acl_tb;
  import acl_tb_pkg::*;
  import acl_tb_env_pkg::*;

  acl_tb_if bus ();
  acl_tb_env env;

  narew_acl dut (
    .core_clk(bus.core_clk),
    .core_rst_n(bus.core_rst_n),
    .hdr_valid(bus.hdr_valid),
    .hdr_ready(bus.hdr_ready),
    .hdr_meta(bus.hdr_meta),
    .hdr_len(bus.hdr_len),
    .hdr_tag(bus.hdr_tag),
    .vrd_valid(bus.vrd_valid),
    .vrd_ready(bus.vrd_ready),
    .vrd_action(bus.vrd_action),
    .vrd_label(bus.vrd_label),
    .vrd_tag(bus.vrd_tag),
    .reg_clk(bus.reg_clk),
    .reg_rst_n(bus.reg_rst_n),
    .reg_req(bus.reg_req),
    .reg_we(bus.reg_we),
    .reg_addr(bus.reg_addr),
    .reg_wdata(bus.reg_wdata),
    .reg_ack(bus.reg_ack),
    .reg_rdata(bus.reg_rdata),
    .reg_irq(bus.reg_irq),
    .scan_en(bus.scan_en),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out)
  );

  // MONITORS AND DRIVERS
  // Both sides act on falling edges, half a cycle away from the edges the design samples.
  always @(negedge bus.core_clk)
    if (env != null)
      env.core_step();

  always @(negedge bus.reg_clk)
    if (env != null)
      env.reg_step();

  // CLOCKS, WATCHDOG AND RUN
  initial begin
    env = new(bus);
    env.read_plusargs();
    fork
      forever #(env.core_period / 2.0) bus.core_clk = ~bus.core_clk;
      begin
        #(env.reg_nominal * 0.329);
        forever #(env.reg_period / 2.0) bus.reg_clk = ~bus.reg_clk;
      end
      begin
        while ($realtime < env.watchdog_ns)
          #(1000.0);
        fail($sformatf("watchdog: run still going after %0.0f ns", env.watchdog_ns));
        $finish;
      end
    join_none
    env.run();
    $finish;
  end

endmodule
