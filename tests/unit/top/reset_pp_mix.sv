`timescale 1ns/1ps

// Stands in for a metastable capture of the ingress write pointer, which
// zero-delay simulation cannot produce. When rst_pp_n falls within 100 ps of a
// clk_pp edge and the pointer's next value changed with it, the pointer takes a
// mix of the two values at that edge: the value before the reset from the
// highest bit that differs upwards, and the value after it below.
module reset_pp_mix (
  input logic clk_pp,
  input logic rst_pp_n
);

  logic [4:0] value_before;
  logic [4:0] value_after;
  logic [4:0] mix;
  realtime fall_time;
  realtime lead;

  function automatic logic [4:0] pointer_mix(logic [4:0] early, logic [4:0] late);
    logic [4:0] high;
    high = 5'd0;
    for (int bit_index = 0; bit_index < 5; bit_index++) if (early[bit_index] != late[bit_index]) high = 5'h1f << bit_index;
    return (early & high) | (late & ~high);
  endfunction

  // the next value as it stood while rst_pp_n was high
  always @(replay.tb.dut.u_ingress_fifo.write_pointer_next) begin
    if (rst_pp_n === 1'b1) value_before = replay.tb.dut.u_ingress_fifo.write_pointer_next;
  end

  always @(negedge rst_pp_n) begin
    fall_time = $realtime;
    #(0.01);
    value_after = replay.tb.dut.u_ingress_fifo.write_pointer_next;
    @(posedge clk_pp);
    lead = $realtime - fall_time;
    if (lead <= 0.1) begin
      #(0.01);
      if (value_before != value_after) begin
        mix = pointer_mix(value_before, value_after);
        force replay.tb.dut.u_ingress_fifo.write_pointer = mix;
        #(0.01);
        release replay.tb.dut.u_ingress_fifo.write_pointer;
        $display("mix: rst_pp_n %0.3f ns before the edge, write_pointer_next %0d before and %0d after, write_pointer set to %0d",
                 lead, value_before, value_after, mix);
      end else begin
        $display("mix: rst_pp_n %0.3f ns before the edge, write_pointer_next %0d on both sides", lead, value_before);
      end
    end
  end

endmodule

module replay;

  mirabelle_sch_tb tb ();

  reset_pp_mix u_mix (
    .clk_pp(tb.clk_pp),
    .rst_pp_n(tb.rst_pp_n)
  );

endmodule
