module anoa_read_port #(
  parameter int SAMPLE = 20,
  parameter bit DENSE = 1'b0,
  parameter int SRAMS = 4,
  parameter bit RING = 1'b0,
  parameter int RING_FIRST = 0,
  parameter int RING_LAST = 255,
  parameter int DEPTH = 3,
  parameter bit BOOST = 1'b0
) (
  input  logic                   clk,
  input  logic                   word_clk,
  input  logic                   test_enable,
  input  logic                   tick,
  input  logic                   reset,
  input  logic                   advance,
  input  logic                   load,
  input  logic [1:0]             load_sram,
  input  logic [7:0]             load_address,
  input  logic [5:0]             load_words,
  output logic                   request,
  output logic [1:0]             request_sram,
  output logic [7:0]             request_address,
  output logic [2:0]             urgency,
  input  logic                   grant,
  input  logic [SRAMS-1:0][63:0] read_data,
  input  logic                   take,
  input  logic                   last,
  output logic [SAMPLE-1:0]      sample
);

  localparam int PER_WORD = 64 / SAMPLE;

  // request side
  logic [5:0] words_left;
  logic [1:0] sram;
  logic [1:0] sub;
  logic [7:0] address;
  logic       pending;
  logic [1:0] pending_sram;
  logic [7:0] pending_address;
  logic [5:0] pending_words;
  logic [1:0] outstanding;
  logic       finishing;
  logic [1:0] next_sram;
  logic [7:0] next_address;
  logic [1:0] next_sub;

  // the emptier port goes first; the full-rate level-0 taps before all others
  logic       words_next;
  logic [1:0] outstanding_next;

  assign request_sram = sram;
  assign request_address = address;
  assign finishing = (words_left == 6'd0) || (words_left == 6'd1 && grant);

  always_comb begin
    next_sram = (sram == 2'(SRAMS - 1)) ? 2'd0 : sram + 2'd1;
    next_sub = (sub == 2'(SRAMS - 1)) ? 2'd0 : sub + 2'd1;
    next_address = address;
    if (RING) begin
      if (sram == 2'(SRAMS - 1)) begin
        next_address = (address == 8'(RING_LAST)) ? 8'(RING_FIRST) : address + 8'd1;
      end
    end else if (sub == 2'(SRAMS - 1)) begin
      next_address = address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      words_left <= '0;
      pending <= 1'b0;
    end else if (advance) begin
      if (finishing && pending) begin
        words_left <= pending_words;
        sram <= pending_sram;
        address <= pending_address;
        sub <= '0;
        pending <= 1'b0;
      end else if (finishing && load) begin
        words_left <= load_words;
        sram <= load_sram;
        address <= load_address;
        sub <= '0;
      end else if (grant) begin
        words_left <= words_left - 6'd1;
        sram <= next_sram;
        address <= next_address;
        sub <= next_sub;
      end
      if (load && (!finishing || pending)) begin
        pending <= 1'b1;
      end
    end
  end

  // the waiting job follows the load inputs while no job waits, so that a field that every job
  // loads alike already holds its value in reset, as it does where synthesis ties it off
  always_ff @(posedge clk) begin
    if (!pending || (advance && load)) begin
      pending_sram <= load_sram;
      pending_address <= load_address;
      pending_words <= load_words;
    end
  end

  // return path: pins, the SRAM, its read register, then capture
  logic       return_1;
  logic       return_2;
  logic       return_3;
  logic [1:0] return_sram_1;
  logic [1:0] return_sram_2;
  logic [1:0] return_sram_3;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_1 <= 1'b0;
      return_2 <= 1'b0;
      return_3 <= 1'b0;
    end else if (advance) begin
      return_1 <= grant;
      return_2 <= return_1;
      return_3 <= return_2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      return_sram_1 <= sram;
      return_sram_2 <= return_sram_1;
      return_sram_3 <= return_sram_2;
    end
  end

  // word FIFO: entries load in turn, the head and the word after it are read by pointer
  logic [DEPTH-1:0][63:0] entry;
  logic [1:0]             count;
  logic [1:0]             pops;
  logic [1:0]             head;
  logic [1:0]             second;
  logic [1:0]             tail;
  logic [63:0]            returned;
  logic [63:0]            head_word;
  logic [63:0]            second_word;
  logic [6:0]             offset;
  logic [6:0]             next_offset;
  logic [127:0]           window;

  function automatic logic [1:0] step(input logic [1:0] index, input logic [1:0] amount);
    logic [2:0] sum;
    sum = 3'(index) + 3'(amount);
    return (sum >= 3'(DEPTH)) ? 2'(sum - 3'(DEPTH)) : 2'(sum);
  endfunction

  assign returned = read_data[return_sram_3];
  assign second = step(head, 2'd1);
  assign head_word = entry[head];
  assign second_word = entry[second];
  assign window = {second_word, head_word};

  always_comb begin
    pops = 2'd0;
    next_offset = offset;
    if (take) begin
      if (DENSE) begin
        next_offset = offset + 7'(SAMPLE);
        if (last) begin
          pops = (next_offset > 7'd64) ? 2'd2 : 2'd1;
          next_offset = '0;
        end else if (next_offset >= 7'd64) begin
          pops = 2'd1;
          next_offset = next_offset - 7'd64;
        end
      end else begin
        next_offset = offset + 7'd1;
        if (last || offset == 7'(PER_WORD - 1)) begin
          pops = 2'd1;
          next_offset = '0;
        end
      end
    end
  end

  always_comb begin
    sample = '0;
    if (DENSE) begin
      sample = SAMPLE'(window >> offset);
    end else begin
      for (int slot = 0; slot < PER_WORD; slot++) begin
        if (offset == 7'(slot)) begin
          sample = head_word[slot * SAMPLE +: SAMPLE];
        end
      end
    end
  end

  // the request and its urgency are registered from the next state, with every comparison made
  // ahead of the grant, so that the arbiter starts from flip-flops
  always_comb begin
    outstanding_next = outstanding + 2'(grant) - pops;
    if (finishing && pending) begin
      words_next = pending_words != 6'd0;
    end else if (finishing && load) begin
      words_next = load_words != 6'd0;
    end else if (grant) begin
      words_next = words_left != 6'd1;
    end else begin
      words_next = words_left != 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      urgency <= {BOOST, 2'd3};
    end else if (advance) begin
      request <= words_next && outstanding_next != 2'(DEPTH);
      urgency <= {BOOST, 2'd3 - outstanding_next};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      offset <= '0;
      outstanding <= '0;
      head <= '0;
      tail <= '0;
    end else if (advance) begin
      count <= count + 2'(return_3) - pops;
      offset <= next_offset;
      outstanding <= outstanding_next;
      head <= step(head, pops);
      if (return_3) begin
        tail <= step(tail, 2'd1);
      end
    end
  end

  // each entry has its own clock gate, which costs less than 64 enable muxes
  for (genvar index = 0; index < DEPTH; index++) begin : slots
    logic        entry_clk;
    logic [63:0] word;

    anoa_clock_gate u_gate (
      .clk(word_clk),
      .enable(tick && advance && return_3 && tail == 2'(index)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= returned;
    end

    assign entry[index] = word;
  end

  always_ff @(posedge clk) begin
    if (!reset && advance && take) begin
      word_present: assert (count >= 2'(pops) && count != 2'd0);
    end
  end

endmodule
