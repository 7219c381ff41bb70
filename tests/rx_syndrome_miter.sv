// Design and mutant copies of rx_syndrome side by side, with a flag for any output that differs.
module rx_syndrome_miter #(
  parameter bit QUALIFIED = 1'b0        // record fields compared only with syn_valid
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         reset,
  input  logic         block_valid,
  input  logic         block_first,
  input  logic [149:0] block_data,
  input  logic         rx_enable,
  input  logic         dec_valid,
  input  logic         dec_uncorrectable,
  output logic         differ
);

  // COPIES
  // Copy 0 is the design and copy 1 the mutant
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic         rxb_valid;
    logic [5:0]   rxb_addr;
    logic [149:0] rxb_data;
    logic         syn_valid;
    logic [5:0]   syn_addr;
    logic [1:0]   syn_kind;
    logic [39:0]  syn_syndrome;
    logic [3:0]   syn_header;
    logic [6:0]   syn_age;
    logic         codeword_lock;
    logic         lock_acquire;
    logic         lock_loss;
    logic         slip_request;
    logic [163:0] control;
    logic [58:0]  record;

    if (copy == 0) begin : g_design
      rx_syndrome unit (.*);
    end else begin : g_mutant
      rx_syndrome_mutant unit (.*);
    end

    assign control = {rxb_valid, rxb_addr, rxb_data, syn_valid, codeword_lock, lock_acquire, lock_loss, slip_request};
    assign record = {syn_addr, syn_kind, syn_syndrome, syn_header, syn_age};
  end

  // Record fields count only with syn_valid when QUALIFIED is set
  assign differ = (g_copy[0].control != g_copy[1].control)
                | ((g_copy[0].record != g_copy[1].record) & (g_copy[0].syn_valid | !QUALIFIED));

endmodule
