// =============================================================================
// rrs_tb_entropy.sv  Platform entropy source, 4-phase pull
// =============================================================================

module rrs_tb_entropy
  import rrs_tb_pkg::*;
(
  input  logic        clk_reg,
  input  logic        reg_ent_req,
  output logic        reg_ent_ack,
  output logic [63:0] reg_ent_data
);

  int wait_left = -1;

  initial begin
    reg_ent_ack = 0;
    reg_ent_data = '0;
  end

  function automatic logic [63:0] next_value();
    if (entropy_values.size() > 0)
      return entropy_values.pop_front();
    return {$urandom, $urandom};
  endfunction

  // The request may fall before the acknowledge rises when the engine's
  // register side is reset, so a pull is dropped without a value then.
  always @(posedge clk_reg) begin
    logic [63:0] value;
    if (!reg_ent_ack) begin
      if (!reg_ent_req)
        wait_left = -1;
      else if (wait_left < 0) begin
        wait_left = entropy_delay;
        entropy_requests++;
      end
      if (reg_ent_req && wait_left == 0) begin
        value = next_value();
        reg_ent_data <= value;
        reg_ent_ack <= 1;
        entropy_delivered.push_back(value);
        entropy_delivered_cycle.push_back(cycle);
        wait_left = -1;
      end else if (wait_left > 0)
        wait_left--;
    end else if (!reg_ent_req) begin
      reg_ent_ack <= 0;
      reg_ent_data <= {$urandom, $urandom};
    end
  end

endmodule
