module gpf_lane_free_slots #(
  parameter int SLOT_WIDTH = 7,
  parameter int BANK_SELECT_WIDTH = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  take,
  output logic                  available,
  output logic [SLOT_WIDTH-1:0] slot,
  input  logic                  release_valid,
  input  logic [SLOT_WIDTH-1:0] release_slot,
  output logic                  refill_pending
);

  // each bank keeps one reserved candidate, refilled from its free map in the
  // cycle it is taken. the priority encoder stays at bank width and out of the
  // lookup decision.
  localparam int BANKS = 2 ** BANK_SELECT_WIDTH;
  localparam int INDEX_WIDTH = SLOT_WIDTH - BANK_SELECT_WIDTH;
  localparam int BANK_SLOTS = 2 ** INDEX_WIDTH;

  logic [BANKS-1:0][BANK_SLOTS-1:0] free_map;
  logic [BANKS-1:0] candidate_valid;
  logic [BANKS-1:0][INDEX_WIDTH-1:0] candidate_index;

  logic [BANKS-1:0] bank_nonempty;
  logic [BANKS-1:0][INDEX_WIDTH-1:0] first_free;
  logic [BANK_SELECT_WIDTH-1:0] chosen_bank;
  logic [BANKS-1:0] taken;
  logic [BANKS-1:0] refill;

  // lowest free slot of each bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_nonempty[bank] = |free_map[bank];
      first_free[bank] = '0;
      for (int index = BANK_SLOTS - 1; index >= 0; index--) begin
        if (free_map[bank][index]) begin
          first_free[bank] = INDEX_WIDTH'(index);
        end
      end
    end
  end

  // lowest bank holding a candidate
  always_comb begin
    chosen_bank = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (candidate_valid[bank]) begin
        chosen_bank = BANK_SELECT_WIDTH'(bank);
      end
    end
  end

  assign available = |candidate_valid;
  assign slot = {chosen_bank, candidate_index[chosen_bank]};

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      taken[bank] = take && chosen_bank == BANK_SELECT_WIDTH'(bank);
      refill[bank] = (!candidate_valid[bank] || taken[bank]) && bank_nonempty[bank];
    end
  end

  assign refill_pending = |(~candidate_valid & bank_nonempty);

  // candidates and free map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        free_map[bank] <= {{(BANK_SLOTS - 1){1'b1}}, 1'b0};
        candidate_valid[bank] <= 1'b1;
        candidate_index[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (refill[bank]) begin
          candidate_valid[bank] <= 1'b1;
          candidate_index[bank] <= first_free[bank];
        end else if (taken[bank]) begin
          candidate_valid[bank] <= 1'b0;
        end
        for (int index = 0; index < BANK_SLOTS; index++) begin
          if (refill[bank] && first_free[bank] == INDEX_WIDTH'(index)) begin
            free_map[bank][index] <= 1'b0;
          end else if (release_valid && release_slot == {BANK_SELECT_WIDTH'(bank), INDEX_WIDTH'(index)}) begin
            free_map[bank][index] <= 1'b1;
          end
        end
      end
    end
  end

  // the checks start at the first reset, since the registers may power up in any state. A low rst_n
  // on fewer than three edges can be only the power-up value of the last reset registers, in the top
  // and in the slice, while the units around this one were never reset.
  logic [1:0] reset_low_history = 2'b00;
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    reset_low_history <= {reset_low_history[0], !rst_n};
    if (!rst_n && reset_low_history == 2'b11) begin
      reset_seen <= 1'b1;
    end
  end

  take_when_available: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) take |-> available);
  release_only_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1)
                                      release_valid |-> !free_map[release_slot[SLOT_WIDTH-1:INDEX_WIDTH]]
                                                                 [release_slot[INDEX_WIDTH-1:0]]);

endmodule
