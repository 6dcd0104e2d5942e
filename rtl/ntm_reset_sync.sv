// Reset synchronizers that turn the two reset pins into synchronous resets.
module ntm_reset_sync (
  input  logic noc_clk,
  input  logic fabric_clk,
  input  logic noc_rst_n,          // asynchronous pin
  input  logic fabric_rst_n,       // asynchronous pin
  output logic noc_reset_sync_n,   // synchronizer output, to the stages and the timestamp
  output logic noc_reset_n,        // top noc logic
  output logic fabric_reset_n
);

  // NOC DOMAIN
  ntm_sync u_noc_sync (
    .clk      (noc_clk),
    .reset    (1'b0),
    .data_in  (noc_rst_n),
    .data_out (noc_reset_sync_n)
  );

  // One more register resets the top's noc logic. Each probe takes the
  // synchronizer output through a register of its own broadcast stage, at
  // the same depth, so the probes leave reset with the top's noc logic.
  // This register loads what the stages' reset registers load, so the keep
  // attribute stops synthesis from merging it into one of them, which
  // stands at its probe's pins.
  (* keep *)
  always_ff @(posedge noc_clk) begin
    noc_reset_n <= noc_reset_sync_n;
  end

  // FABRIC DOMAIN
  // No register follows this synchronizer. The AHB slave keeps an address
  // phase for only two edges of its reset, which covers this depth.
  ntm_sync u_fabric_sync (
    .clk      (fabric_clk),
    .reset    (1'b0),
    .data_in  (fabric_rst_n),
    .data_out (fabric_reset_n)
  );

endmodule
