// Credit queue of one source at one counter bank, with credits to one entry and class merged into one slot.
module adm_credit_queue #(
  parameter int DEPTH         = 8,
  parameter int ADDRESS_WIDTH = 5,
  parameter int NUM_FIELDS    = 3,
  parameter int AMOUNT_WIDTH  = 21,
  localparam int CLASS_WIDTH  = (NUM_FIELDS > 2) ? 2 : 1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // incoming credit
  input  logic                                 in_valid,
  input  logic [ADDRESS_WIDTH-1:0]             in_address,
  input  logic [CLASS_WIDTH-1:0]               in_field,
  input  logic [9:0]                           in_size,

  // a lookup takes every credit of its own entry
  input  logic                                 probe_valid,
  input  logic [ADDRESS_WIDTH-1:0]             probe_address,
  output logic [NUM_FIELDS-1:0][AMOUNT_WIDTH-1:0] probe_amount,

  // drain to the bank when the lookup leaves its read port free
  input  logic                                 drain_enable,
  output logic                                 drain_ready,     // a slot can drain
  output logic [ADDRESS_WIDTH-1:0]             drain_address,
  output logic [CLASS_WIDTH-1:0]               drain_field,
  output logic [AMOUNT_WIDTH-1:0]              drain_amount,

  output logic                                 full,            // no slot is free now
  output logic                                 room_next        // a slot is free after this cycle
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0]         valid_q;
  logic [ADDRESS_WIDTH-1:0] address_q [DEPTH];
  logic [CLASS_WIDTH-1:0]   field_q [DEPTH];
  logic [AMOUNT_WIDTH-1:0]  amount_q [DEPTH];
  logic [INDEX_WIDTH-1:0]   pointer_q;

  logic [DEPTH-1:0]         match;
  logic [DEPTH-1:0]         take;
  logic [DEPTH-1:0]         pick;
  logic [DEPTH-1:0]         leave;
  logic [DEPTH-1:0]         slot;
  logic [DEPTH-1:0]         valid_next;

  // ADDRESS MATCH
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = in_valid & valid_q[i] & (address_q[i] == in_address) & (field_q[i] == in_field);
      take[i] = probe_valid & valid_q[i] & (address_q[i] == probe_address);
    end
  end

  // LOOKUP TAKE
  // At most one slot per class matches, so each class field is a plain AND-OR over the slots.
  always_comb begin
    for (int f = 0; f < NUM_FIELDS; f++) begin
      probe_amount[f] = '0;
      for (int i = 0; i < DEPTH; i++)
        probe_amount[f] = probe_amount[f] | ({AMOUNT_WIDTH{take[i] & (field_q[i] == CLASS_WIDTH'(f))}} & amount_q[i]);
    end
  end

  // DRAIN PICK
  // Round robin from the slot after the last drained one, so that no credit waits for more than DEPTH drains.
  logic [DEPTH-1:0] upper;
  logic [DEPTH-1:0] upper_valid;
  logic [DEPTH-1:0] upper_pick;
  logic [DEPTH-1:0] lower_pick;
  logic [DEPTH-1:0] choice;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      upper[i] = (i >= pointer_q);
  end

  assign upper_valid = valid_q & upper;
  assign upper_pick = upper_valid & ~(upper_valid - 1'b1);
  assign lower_pick = valid_q & ~(valid_q - 1'b1);
  assign choice = (|upper_valid) ? upper_pick : lower_pick;
  assign pick = drain_enable ? choice : '0;
  assign drain_ready = |valid_q;

  always_comb begin
    drain_address = '0;
    drain_field = '0;
    drain_amount = '0;
    for (int i = 0; i < DEPTH; i++) begin
      drain_address = drain_address | ({ADDRESS_WIDTH{choice[i]}} & address_q[i]);
      drain_field = drain_field | ({CLASS_WIDTH{choice[i]}} & field_q[i]);
      drain_amount = drain_amount | ({AMOUNT_WIDTH{choice[i]}} & amount_q[i]);
    end
  end

  logic [INDEX_WIDTH-1:0] pick_index;

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < DEPTH; i++)
      pick_index = pick_index | ({INDEX_WIDTH{pick[i]}} & INDEX_WIDTH'(i));
  end

  assign leave = take | pick;

  // MERGE
  // A new slot matches nothing, so the one adder gives its size as well. A merged credit sticks at all ones,
  // which is more than any counter holds, so that the error still shows.
  logic [AMOUNT_WIDTH-1:0] held;
  logic [AMOUNT_WIDTH:0]   sum;
  logic [AMOUNT_WIDTH-1:0] merged;

  always_comb begin
    held = '0;
    for (int i = 0; i < DEPTH; i++)
      held = held | ({AMOUNT_WIDTH{match[i]}} & amount_q[i]);
  end

  assign sum = {1'b0, held} + (AMOUNT_WIDTH+1)'(in_size);
  assign merged = sum[AMOUNT_WIDTH] ? '1 : sum[AMOUNT_WIDTH-1:0];

  // ALLOCATION
  logic [DEPTH-1:0] free;

  assign free = ~valid_q;
  assign slot = (in_valid & ~(|match)) ? (free & ~(free - 1'b1)) : '0;

  // OCCUPANCY
  // A slot that leaves while a new credit for it arrives stays valid and holds the new credit alone.
  assign valid_next = (valid_q & ~leave) | match | slot;
  assign room_next = ~(&valid_next);
  assign full = &valid_q;

  // SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      pointer_q <= '0;
    end else begin
      valid_q <= valid_next;
      if (|pick)
        pointer_q <= pick_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (match[i] | slot[i])
        amount_q[i] <= leave[i] ? AMOUNT_WIDTH'(in_size) : merged;
      if (slot[i]) begin
        address_q[i] <= in_address;
        field_q[i] <= in_field;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(probe_valid && drain_enable));
      assert (!(in_valid && !(|match) && free == '0));
    end
  end

endmodule
