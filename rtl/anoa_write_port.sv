module anoa_write_port #(
  parameter int SAMPLE = 20,
  parameter bit DENSE = 1'b0,
  parameter int SRAMS = 4,
  parameter bit RING = 1'b0,
  parameter int RING_FIRST = 0,
  parameter int RING_LAST = 255
) (
  input  logic              clk,
  input  logic              word_clk,
  input  logic              test_enable,
  input  logic              tick,
  input  logic              reset,
  input  logic              advance,
  input  logic              load,
  input  logic [1:0]        load_sram,
  input  logic [7:0]        load_address,
  input  logic              push,
  input  logic              last,
  input  logic [SAMPLE-1:0] sample,
  output logic              request,
  output logic [1:0]        request_sram,
  output logic [7:0]        request_address,
  output logic [63:0]       request_data,
  output logic [2:0]        urgency,
  input  logic              grant
);

  localparam int PER_WORD = 64 / SAMPLE;
  localparam int DEPTH = 3;

  // bits of a fixed-slot word above its last slot are never filled, and are not stored
  localparam logic [63:0] USED = DENSE ? '1 : 64'((65'd1 << (PER_WORD * SAMPLE)) - 65'd1);

  // row descriptors
  logic       pending;
  logic [1:0] pending_sram;
  logic [7:0] pending_address;
  logic       open;
  logic [1:0] sram;
  logic [1:0] sub;
  logic [7:0] address;

  // packer
  logic [63+SAMPLE:0] stored;
  logic [6:0]         fill;
  logic [63+SAMPLE:0] merged;
  logic [6:0]         merged_fill;
  logic               emit;
  logic [63:0]        emitted;
  logic [63+SAMPLE:0] next_stored;
  logic [6:0]         next_fill;

  always_comb begin
    merged = stored | ((64 + SAMPLE)'(sample) << fill);
    merged_fill = fill + 7'(SAMPLE);
    emit = 1'b0;
    emitted = merged[63:0];
    next_stored = merged;
    next_fill = merged_fill;
    if (DENSE) begin
      if (merged_fill >= 7'd64) begin
        emit = 1'b1;
        next_stored = merged >> 64;
        next_fill = merged_fill - 7'd64;
      end
      if (last) begin
        emit = 1'b1;
        next_stored = '0;
        next_fill = '0;
      end
    end else begin
      // fixed slots: no shifter, and a partly filled last word keeps stale slots nobody reads
      merged = stored;
      for (int slot = 0; slot < PER_WORD; slot++) begin
        if (fill == 7'(slot * SAMPLE)) begin
          merged[slot * SAMPLE +: SAMPLE] = sample;
        end
      end
      emitted = merged[63:0];
      next_stored = merged;
      if (last || merged_fill == 7'(PER_WORD * SAMPLE)) begin
        emit = 1'b1;
        next_fill = '0;
      end
    end
  end

  // the waiting row follows the load inputs while no row waits, so that a field that every row
  // loads alike already holds its value in reset, as it does where synthesis ties it off
  always_ff @(posedge clk) begin
    if (!pending || (advance && load)) begin
      pending_sram <= load_sram;
      pending_address <= load_address;
    end
  end

  // address of the word being emitted
  logic [1:0] word_sram;
  logic [1:0] word_sub;
  logic [7:0] word_address;
  logic [1:0] step_sram;
  logic [1:0] step_sub;
  logic [7:0] step_address;

  always_comb begin
    word_sram = open ? sram : pending_sram;
    word_address = open ? address : pending_address;
    word_sub = open ? sub : 2'd0;
    step_sram = (word_sram == 2'(SRAMS - 1)) ? 2'd0 : word_sram + 2'd1;
    step_sub = (word_sub == 2'(SRAMS - 1)) ? 2'd0 : word_sub + 2'd1;
    step_address = word_address;
    if (RING) begin
      if (word_sram == 2'(SRAMS - 1)) begin
        step_address = (word_address == 8'(RING_LAST)) ? 8'(RING_FIRST) : word_address + 8'd1;
      end
    end else if (word_sub == 2'(SRAMS - 1)) begin
      step_address = word_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      open <= 1'b0;
      stored <= '0;
      fill <= '0;
    end else if (advance) begin
      if (load) begin
        pending <= 1'b1;
      end
      if (push) begin
        stored <= next_stored;
        fill <= next_fill;
        if (!open) begin
          pending <= load;
          sram <= pending_sram;
          address <= pending_address;
          sub <= '0;
        end
        open <= !last;
        if (emit) begin
          sram <= step_sram;
          address <= step_address;
          sub <= step_sub;
        end
      end
    end
  end

  // word FIFO of {sram, address, data}, loaded in turn and read at its head
  logic [DEPTH-1:0][73:0] entry;
  logic [1:0]             count;
  logic [1:0]             head;
  logic [1:0]             tail;
  logic                   pushed;

  function automatic logic [1:0] step(input logic [1:0] index);
    return (index == 2'(DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  assign pushed = push && emit;
  assign request = count != 2'd0;
  assign urgency = {1'b0, count};

  // the head word is kept in its own register, chosen before the grant is known,
  // so that the arbiter and the SRAM pins see it straight from a flop
  logic [73:0] head_word;
  logic [73:0] incoming;
  logic [73:0] keep_head;
  logic [73:0] next_head;
  logic [1:0]  head_step;

  // step(head) gets a signal of its own: with --coverage-line, Verilator 5.046 selects from an array of words
  // wider than 64 bits, at an index that calls a function, with the index of the previous evaluation
  assign incoming = {word_sram, word_address, emitted & USED};
  assign head_step = step(head);
  assign keep_head = (count == 2'd0) ? incoming : entry[head];
  assign next_head = (count == 2'd1) ? incoming : entry[head_step];

  always_ff @(posedge clk) begin
    if (advance) begin
      head_word <= (grant ? next_head : keep_head) & {10'h3ff, USED};
    end
  end

  assign request_sram = head_word[73:72];
  assign request_address = head_word[71:64];
  assign request_data = head_word[63:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      head <= '0;
      tail <= '0;
    end else if (advance) begin
      count <= count + 2'(pushed) - 2'(grant);
      if (grant) begin
        head <= step(head);
      end
      if (pushed) begin
        tail <= step(tail);
      end
    end
  end

  // each entry has its own clock gate, which costs less than 74 enable muxes
  for (genvar index = 0; index < DEPTH; index++) begin : slots
    logic        entry_clk;
    logic [73:0] word;

    anoa_clock_gate u_gate (
      .clk(word_clk),
      .enable(tick && advance && pushed && tail == 2'(index)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= incoming;
    end

    assign entry[index] = word;
  end

  always_ff @(posedge clk) begin
    if (!reset && advance && push) begin
      no_overflow: assert (!(pushed && !grant && count == 2'(DEPTH)));
      row_described: assert (open || pending);
    end
  end

endmodule
