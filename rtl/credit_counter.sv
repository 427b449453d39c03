// ============================================================================
// credit_counter.sv  Credits available at the traffic manager
// ============================================================================

module credit_counter
  import resequencer_pkg::*;
(
  input  logic       clk,
  input  logic       core_reset_n,
  input  logic       register_side_alive,

  input  logic       credit_return,
  input  logic       pick,
  input  logic       slot_refund,
  input  logic [4:0] slots_in_flight,

  input  logic       apply,
  input  logic [7:0] new_limit,

  output logic       credit_ok,
  output logic [9:0] count
);

  logic       both_in_reset;
  logic       return_seen;
  logic       was_running;
  logic [7:0] applied_limit;
  logic [2:0] squashed;
  logic [9:0] limit_change;
  logic [9:0] base;

  // The counter mirrors the free places of the traffic manager, so it is kept
  // through a core reset alone and only restarts when both domains reset.
  assign both_in_reset = !core_reset_n && !register_side_alive;

  always_ff @(posedge clk) begin
    if (both_in_reset) begin
      return_seen <= 1'b0;
      was_running <= 1'b0;
    end else begin
      return_seen <= credit_return;
      was_running <= core_reset_n;
    end
  end

  // Refund of squashed picks, in the first cycle of a core reset
  always_comb begin
    squashed = '0;
    if (was_running && !core_reset_n) begin
      for (int slot = 0; slot < 5; slot++) begin
        squashed = squashed + {2'b00, slots_in_flight[slot]};
      end
    end
  end

  assign limit_change = apply ? ({2'b00, new_limit} - {2'b00, applied_limit}) : 10'd0;

  assign base = count
                + {9'd0, return_seen}
                + {9'd0, slot_refund && core_reset_n}
                + {7'd0, squashed}
                + limit_change;

  always_ff @(posedge clk) begin
    if (both_in_reset) begin
      count         <= {2'b00, DEFAULT_CREDIT_LIMIT};
      applied_limit <= DEFAULT_CREDIT_LIMIT;
    end else begin
      count <= pick ? (base - 10'd1) : base;
      if (apply) begin
        applied_limit <= new_limit;
      end
    end
  end

  assign credit_ok = !count[9] && (count[8:0] != 9'd0);

endmodule
