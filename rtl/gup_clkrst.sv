// Clock divider for the AXI domain, and the reset synchronizers of both domains.
// The divider stops only while both resets are asserted, so either reset alone leaves axi_clk running.
// Each reset asserts at once and is released through two flops of the domain it resets.
module gup_clkrst (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  output logic axi_clk,
  output logic s_axi_aclk,
  output logic rst_core_n,
  output logic port_rst_n,
  output logic rst_axi_n,
  output logic core_reset_axi
);

  // Divide by two
  // The divider's clear asserts at once but is released through a synchronizer of clk, so the divider
  // never sees a release close to its own clock edge and the first axi_clk pulse is a full one.
  logic divider_run_n;
  logic divider_clear_n;
  logic divider;

  assign divider_run_n = rst_n | s_axi_aresetn;

  gup_sync u_sync_divider (
    .clk     (clk),
    .clear_n (divider_run_n),
    .d       (1'b1),
    .q       (divider_clear_n)
  );

  always_ff @(posedge clk or negedge divider_clear_n) begin
    if (!divider_clear_n) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  // The SDC creates axi_clk on this buffer's output. A generated clock on the divider flop's own
  // output stops the clock tree builder.
  BUFx4_ASAP7_75t_R u_axi_clk_buf (
    .A (divider),
    .Y (axi_clk)
  );

  assign s_axi_aclk = axi_clk;

  // Reset synchronizers
  // At power-up the core leaves reset only after the divider has started, so the AXI front end has had
  // its first clock edge and cleared its request tag before the core samples it. A core reset alone
  // leaves the divider running, and divider_clear_n is then high throughout.
  gup_sync u_sync_core (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (divider_clear_n),
    .q       (rst_core_n)
  );

  gup_sync u_sync_axi (
    .clk     (axi_clk),
    .clear_n (s_axi_aresetn),
    .d       (1'b1),
    .q       (rst_axi_n)
  );

  // Port reset for the fill and drain handshakes. It mirrors u_sync_core, but drives only two
  // gates, so the asynchronous assertion reaches the port outputs before the next clock edge.
  gup_sync u_sync_port (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (divider_clear_n),
    .q       (port_rst_n)
  );

  // Core reset as seen by the AXI domain. It is asserted together with rst_core_n and released
  // no earlier than rst_core_n, so the AXI side never sends a request into a core still in reset.
  logic core_ready_axi;

  gup_sync u_sync_core_axi (
    .clk     (axi_clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (core_ready_axi)
  );

  assign core_reset_axi = ~core_ready_axi;

endmodule
