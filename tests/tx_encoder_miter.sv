// Design and mutant copies of tx_encoder side by side, with a flag for any output that differs.
module tx_encoder_miter #(
  parameter bit ACTIVE_RULE = 1'b0      // active falls only in a cycle with reset asserted
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         active,
  input  logic         offer_valid,
  input  logic [149:0] offer_data,
  input  logic         tx_enable,
  input  logic         fifo_space_two,
  output logic         differ
);

  // COPIES
  // Copy 0 is the design and copy 1 the mutant
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic         txb_ready;
    logic         fifo_write;
    logic [149:0] fifo_data;

    if (copy == 0) begin : g_design
      tx_encoder unit (.*);
    end else begin : g_mutant
      tx_encoder_mutant unit (.*);
    end
  end

  // INPUT RULE
  // In fec_phy, active is !tx_core_reset & tx_side_running. A reset of the
  // specified length reaches the core side first, so active never falls while
  // the encoder runs. A sequence that breaks the rule is not counted.
  logic active_before = 1'b0;
  logic rule_broken = 1'b0;
  logic rule_kept;

  assign rule_kept = !ACTIVE_RULE || (!(active && reset) && !(active_before && !active && !reset));

  always_ff @(posedge clk) begin
    active_before <= active;
    rule_broken <= rule_broken | !rule_kept;
  end

  assign differ = rule_kept & !rule_broken
                & ({g_copy[0].txb_ready, g_copy[0].fifo_write, g_copy[0].fifo_data}
                   != {g_copy[1].txb_ready, g_copy[1].fifo_write, g_copy[1].fifo_data});

endmodule
