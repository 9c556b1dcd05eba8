package context_model_pkg;

  // contents of the 64 contexts as configuration writes leave them
  class context_memory;
    int ffe_taps;
    logic [63:0] words [64][8];
    logic [31:0] staged;

    function new(int ffe_taps);
      this.ffe_taps = ffe_taps;
      staged = 32'd0;
    endfunction

    // offset {ctx, sram, word, half} in the context region; a high half commits the word
    function void write(logic [10:0] address, logic [31:0] data);
      if (!address[10]) return;
      if (!address[0]) begin
        staged = data;
      end else begin
        words[address[9:4]][address[3:1]] = {data, staged};
      end
    endfunction

    function logic [23:0] tap(int ctx, int index);
      return words[ctx][index / 2][24 * (index % 2) +: 24];
    endfunction

    function logic loop_bit(int ctx, int index);
      return words[ctx][index / 16][48 + index % 16];
    endfunction

    function logic [15:0] phase(int ctx);
      logic [15:0] value;
      for (int b = 0; b < 16; b++) value[b] = loop_bit(ctx, b);
      return value;
    endfunction

    function logic [23:0] frequency(int ctx);
      logic [23:0] value;
      for (int b = 0; b < 24; b++) value[b] = loop_bit(ctx, 16 + b);
      return value;
    endfunction

    // unused feedforward taps and reserved loop-state bits come back as zero
    function logic [63:0] written_back(int ctx, int word);
      return used_bits(word, words[ctx][word]);
    endfunction

    function logic [63:0] used_bits(int word, logic [63:0] word_value);
      logic [63:0] value;
      value = word_value;
      for (int half = 0; half < 2; half++) begin
        if ((2 * word + half >= ffe_taps) && (2 * word + half < 12)) value[24 * half +: 24] = 24'd0;
      end
      for (int b = 0; b < 16; b++) begin
        if (16 * word + b >= 40) value[48 + b] = 1'b0;
      end
      return value;
    endfunction
  endclass

endpackage
