package bench_random;

  import tlp_model::*;

  class random_source;

    static longint unsigned state = 64'h2545F4914F6CDD1D;

    static function automatic void seed(input int value);
      state = state ^ (64'(value) * 64'h9E37_79B9_7F4A_7C15);
      for (int i = 0; i < 8; i++) begin
        void'(next());
      end
    endfunction

    static function automatic int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    static function automatic int below(input int limit);
      return int'(next() % limit);
    endfunction

    static function automatic logic [511:0] wide();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) begin
        value[32*i +: 32] = next();
      end
      return value;
    endfunction

    static function automatic logic [15:0] scale();
      logic [15:0] value;
      value[15] = next() % 2;
      value[14:7] = 8'(124 + below(7));
      value[6:0] = 7'(next());
      return value;
    endfunction

    // mostly normal samples near one, a few special values
    static function automatic logic [15:0] sample(input int special_percent);
      logic [15:0] value;
      value[15] = next() % 2;
      value[14:7] = 8'(118 + below(16));
      value[6:0] = 7'(next());
      if (below(100) < special_percent) begin
        case (below(8))
          0: value = 16'h0000;
          1: value = {value[15], 8'h00, 7'(1 + below(127))};
          2: value = {value[15], 15'h7F80};
          3: value = {value[15], 8'hFF, 7'(1 + below(127))};
          4: value = {value[15], 8'(140 + below(100)), value[6:0]};
          5: value = {value[15], 8'(1 + below(110)), value[6:0]};
          6: value = {value[15], 8'(127 + below(4)), 7'h00};
          default: value = {value[15], 8'(120 + below(4)), value[6:0]};
        endcase
      end
      return value;
    endfunction

    static function automatic void permutation(output int source[32]);
      int used [32];
      int pick;
      for (int i = 0; i < 32; i++) begin
        used[i] = 0;
      end
      for (int o = 0; o < 32; o++) begin
        pick = below(32 - o);
        for (int i = 0; i < 32; i++) begin
          if (!used[i]) begin
            if (pick == 0) begin
              source[o] = i;
              used[i] = 1;
              break;
            end
            pick--;
          end
        end
      end
    endfunction

    static function automatic entry_t entry(input bit routed);
      entry_t result;
      int source [32];
      if (routed) begin
        permutation(source);
        result.switches = reference::route(source);
      end else begin
        result.switches = {16'(next()), next(), next(), next(), next()};
      end
      for (int k = 0; k < 4; k++) begin
        case (below(4))
          0: result.mask[k] = 8'hFF;
          1: result.mask[k] = 8'h00;
          default: result.mask[k] = 8'(next());
        endcase
        result.offset[k] = 9'(next());
      end
      result.step = 9'(below(4) == 0 ? 0 : next());
      return result;
    endfunction

  endclass

endpackage
