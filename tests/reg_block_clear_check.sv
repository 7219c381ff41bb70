// Reads and clearing reads of one counter of the register block, each checked over one core cycle.
module reg_block_clear_check
  import fec_pkg::*;
#(
  parameter int PHY = 0,
  parameter int KIND = 1,               // counter of the phy, in register map order
  parameter int ADDRESS = 'h011         // that counter's address in the register map
) (
  input  logic                  mgmt_clk,
  input  logic                  mgmt_rst_n,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [9:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic [PHYS-1:0]       sts_block_lock,
  input  logic [PHYS-1:0]       sts_codeword_lock,
  input  logic [PHYS-1:0]       sts_lock_loss,
  input  logic [PHYS-1:0]       syn_valid,
  input  logic [PHYS-1:0][1:0]  syn_kind,
  input  logic                  result_valid,
  input  logic [2:0]            result_phy,
  input  logic                  result_uncorrectable,
  input  logic [1:0]            result_count,
  input  logic [PHYS-1:0][1:0]  drop_count,
  output logic                  clear_case,
  output logic                  clear_kept,
  output logic                  read_case,
  output logic                  read_kept,
  output logic                  saturated_clear_case,
  output logic                  saturated_clear_kept,
  output logic                  nearly_saturated_clear_case,
  output logic                  nearly_saturated_clear_kept,
  output logic                  saturated_read_case,
  output logic                  saturated_read_kept,
  output logic                  other_read_case,
  output logic                  other_read_kept
);

  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic [PHYS-1:0]       cfg_rx_enable;
  logic [PHYS-1:0]       cfg_tx_enable;

  reg_block unit (.*);

  // ACCESS CYCLE
  // These copies hold the access cycle's values for one cycle, in which each case is checked
  // against the block's registers.
  logic        access_read;
  logic        access_clear_on_read;
  logic [9:0]  access_address;
  logic [31:0] access_value;
  logic [1:0]  access_increment;

  always_ff @(posedge core_clk) begin
    access_read <= core_rst_n && unit.command_valid && !unit.command_write;
    access_clear_on_read <= unit.clear_on_read;
    access_address <= unit.command_addr;
    access_value <= unit.counter[PHY][KIND];
    access_increment <= unit.increment[PHY][KIND];
  end

  // NEXT STATE
  logic [31:0] counter_next;
  logic [31:0] response_next;
  logic [32:0] sum;
  logic [31:0] saturated_sum;

  assign counter_next = unit.counter[PHY][KIND];
  assign response_next = unit.response_data;
  assign sum = {1'b0, access_value} + 33'(access_increment);
  assign saturated_sum = sum[32] ? '1 : sum[31:0];

  // CLEARING READ
  assign clear_case = access_read && access_clear_on_read && access_address == 10'(ADDRESS);
  assign clear_kept = !clear_case
                    || (response_next == access_value && counter_next == 32'(access_increment));

  // PLAIN READ
  assign read_case = access_read && !access_clear_on_read && access_address == 10'(ADDRESS);
  assign read_kept = !read_case || (response_next == access_value && counter_next == saturated_sum);

  // SATURATED COUNTER, CLEARING READ
  assign saturated_clear_case = access_read && access_clear_on_read && access_address == 10'(ADDRESS)
                              && access_value == 32'hffff_ffff;
  assign saturated_clear_kept = !saturated_clear_case
                              || (response_next == 32'hffff_ffff && counter_next == 32'(access_increment));

  // ONE BELOW SATURATION, CLEARING READ
  assign nearly_saturated_clear_case = access_read && access_clear_on_read && access_address == 10'(ADDRESS)
                                     && access_value == 32'hffff_fffe && access_increment == 2'd2;
  assign nearly_saturated_clear_kept = !nearly_saturated_clear_case
                                     || (response_next == 32'hffff_fffe && counter_next == 32'd2);

  // SATURATED COUNTER, PLAIN READ
  assign saturated_read_case = access_read && !access_clear_on_read && access_address == 10'(ADDRESS)
                             && access_value == 32'hffff_ffff;
  assign saturated_read_kept = !saturated_read_case
                             || (response_next == 32'hffff_ffff && counter_next == 32'hffff_ffff);

  // READ OF ANOTHER ADDRESS
  assign other_read_case = access_read && access_clear_on_read && access_address != 10'(ADDRESS);
  assign other_read_kept = !other_read_case || counter_next == saturated_sum;

endmodule
