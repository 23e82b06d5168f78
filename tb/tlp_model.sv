package tlp_model;

  typedef struct packed {
    logic [143:0]    switches;
    logic [3:0][7:0] mask;
    logic [3:0][8:0] offset;
    logic [8:0]      step;
  } entry_t;

  class reference;

    // loop sizes are variables, not constants, because the simulator unrolls
    // constant loops and the unrolled model grows too large to compile
    static int beat_bytes = 32;
    static int stage_count = 9;
    static int stage_switches = 16;
    static int word_count = 4;
    static int bank_count = 8;
    static int queue_entries = 4;

    // quantizer arithmetic works in units of 2^-48 with a sticky bit, which is
    // exact for every rounding point of both formats
    localparam int FRACTION_BITS = 48;

    static function automatic int highest_bit(input longint unsigned value);
      int position;
      position = -1;
      while (value != 0) begin
        value = value >> 1;
        position++;
      end
      return position;
    endfunction

    static function automatic logic [7:0] quantize(input logic [15:0] x, input logic [15:0] scale, input logic [7:0] zero_point, input bit e4m3);
      int x_exponent;
      int s_exponent;
      bit x_zero;
      bit s_zero;
      bit x_infinite;
      bit s_infinite;
      bit x_nan;
      bit s_nan;
      bit negative;
      int shift;
      longint unsigned mantissa;
      longint unsigned magnitude;
      longint unsigned limit;
      longint sum;
      longint quotient;
      longint unsigned fraction;
      longint unsigned absolute;
      longint unsigned rounded;
      longint unsigned remainder;
      longint unsigned half;
      int top;
      int quantum;
      int exponent;
      logic [2:0] code_mantissa;
      logic [3:0] code_exponent;

      x_exponent = int'(x[14:7]);
      s_exponent = int'(scale[14:7]);
      x_zero = (x_exponent == 0);
      s_zero = (s_exponent == 0);
      x_infinite = (x_exponent == 255) && (x[6:0] == 0);
      s_infinite = (s_exponent == 255) && (scale[6:0] == 0);
      x_nan = (x_exponent == 255) && (x[6:0] != 0);
      s_nan = (s_exponent == 255) && (scale[6:0] != 0);

      // special operands
      if (x_nan || s_nan || (x_infinite && s_zero) || (s_infinite && x_zero)) begin
        return e4m3 ? 8'h7F : 8'h00;
      end

      // product, clamped to 1024 - 2^-12
      negative = x[15] ^ scale[15];
      limit = ((64'd1 << 22) - 1) << (FRACTION_BITS - 12);
      if (x_zero || s_zero) begin
        magnitude = 0;
      end else if (x_infinite || s_infinite) begin
        magnitude = limit;
      end else begin
        mantissa = longint'(128 + int'(x[6:0])) * longint'(128 + int'(scale[6:0]));
        shift = x_exponent + s_exponent - 268 + FRACTION_BITS;
        if (shift > 44) begin
          magnitude = limit;
        end else if (shift >= 0) begin
          magnitude = mantissa << shift;
        end else if (shift > -24) begin
          magnitude = mantissa >> (-shift);
          if ((magnitude << (-shift)) != mantissa) begin
            magnitude = magnitude | 1;
          end
        end else begin
          magnitude = 1;
        end
        if (magnitude > limit) begin
          magnitude = limit;
        end
      end

      // exact sum with the zero point
      sum = negative ? -longint'(magnitude) : longint'(magnitude);
      sum = sum + (longint'($signed(zero_point)) <<< FRACTION_BITS);

      // int8
      if (!e4m3) begin
        quotient = sum >>> FRACTION_BITS;
        fraction = longint'(sum) & ((64'd1 << FRACTION_BITS) - 1);
        half = 64'd1 << (FRACTION_BITS - 1);
        if (fraction > half || (fraction == half && quotient[0])) begin
          quotient = quotient + 1;
        end
        if (quotient > 127) begin
          quotient = 127;
        end
        if (quotient < -128) begin
          quotient = -128;
        end
        return quotient[7:0];
      end

      // e4m3
      if (sum == 0) begin
        return 8'h00;
      end
      negative = (sum < 0);
      absolute = negative ? longint'(-sum) : longint'(sum);
      top = highest_bit(absolute);
      if (top - FRACTION_BITS < -6) begin
        quantum = FRACTION_BITS - 9;
      end else begin
        quantum = top - 3;
      end
      rounded = absolute >> quantum;
      remainder = absolute & ((64'd1 << quantum) - 1);
      half = 64'd1 << (quantum - 1);
      if (remainder > half || (remainder == half && rounded[0])) begin
        rounded = rounded + 1;
      end
      rounded = rounded << quantum;
      if (rounded == 0) begin
        return negative ? 8'h80 : 8'h00;
      end
      if (rounded > (64'd448 << FRACTION_BITS)) begin
        rounded = 64'd448 << FRACTION_BITS;
      end
      top = highest_bit(rounded);
      exponent = top - FRACTION_BITS;
      if (exponent < -6) begin
        code_exponent = 0;
        code_mantissa = 3'(rounded >> (FRACTION_BITS - 9));
      end else begin
        code_exponent = 4'(exponent + 7);
        code_mantissa = 3'(rounded >> (top - 3));
      end
      return {negative, code_exponent, code_mantissa};
    endfunction

    // permutation network
    static function automatic int wire_target(input int stage, input int position);
      int size;
      int base;
      int local_position;
      size = 32 >> stage;
      base = position - (position % size);
      local_position = position % size;
      return base + (local_position % 2) * (size / 2) + local_position / 2;
    endfunction

    static function automatic logic [255:0] permute(input logic [255:0] data, input logic [143:0] switches);
      logic [7:0] lanes [32];
      logic [7:0] next [32];
      logic [7:0] swap;
      logic [255:0] result;
      for (int i = 0; i < beat_bytes; i++) begin
        lanes[i] = data[8*i +: 8];
      end
      for (int stage = 0; stage < stage_count; stage++) begin
        for (int j = 0; j < stage_switches; j++) begin
          if (switches[16*stage + j]) begin
            swap = lanes[2*j];
            lanes[2*j] = lanes[2*j + 1];
            lanes[2*j + 1] = swap;
          end
        end
        if (stage < 8) begin
          for (int p = 0; p < beat_bytes; p++) begin
            if (stage <= 3) begin
              next[wire_target(stage, p)] = lanes[p];
            end else begin
              next[p] = lanes[wire_target(7 - stage, p)];
            end
          end
          lanes = next;
        end
      end
      for (int i = 0; i < beat_bytes; i++) begin
        result[8*i +: 8] = lanes[i];
      end
      return result;
    endfunction

    // looping algorithm, one level of subnetworks at a time, where source[o]
    // is the input byte that output byte o must carry
    static function automatic logic [143:0] route(input int source[32]);
      logic [143:0] switches;
      int destination [32];
      int next [32];
      int inverse [32];
      int side [32];
      int size;
      int i;
      int partner;
      int output_index;
      switches = '0;
      for (int o = 0; o < beat_bytes; o++) begin
        destination[source[o]] = o;
      end
      for (int level = 0; level < word_count; level++) begin
        size = 32 >> level;
        for (int base = 0; base < beat_bytes; base += size) begin
          for (int k = 0; k < size; k++) begin
            inverse[destination[base + k]] = k;
            side[k] = -1;
          end
          for (int s = 0; s < size / 2; s++) begin
            if (side[2*s] < 0) begin
              i = 2 * s;
              forever begin
                side[i] = 0;
                partner = inverse[destination[base + i] ^ 1];
                side[partner] = 1;
                if (side[partner ^ 1] >= 0) begin
                  break;
                end
                i = partner ^ 1;
              end
            end
          end
          for (int s = 0; s < size / 2; s++) begin
            switches[16*level + base/2 + s] = (side[2*s] == 1);
          end
          for (int k = 0; k < size; k++) begin
            output_index = destination[base + k];
            if (side[k] == 0) begin
              switches[16*(8 - level) + base/2 + output_index/2] = output_index[0];
              next[base + k/2] = output_index / 2;
            end else begin
              next[base + size/2 + k/2] = output_index / 2;
            end
          end
        end
        destination = next;
      end
      for (int s = 0; s < stage_switches; s++) begin
        switches[64 + s] = (destination[2*s] == 1);
      end
      return switches;
    endfunction

    static function automatic logic [31:0] entry_word(input entry_t entry, input int word);
      case (word)
        0: return entry.switches[31:0];
        1: return entry.switches[63:32];
        2: return entry.switches[95:64];
        3: return entry.switches[127:96];
        4: return {16'd0, entry.switches[143:128]};
        5: return entry.mask;
        6: return {7'd0, entry.offset[1], 7'd0, entry.offset[0]};
        7: return {7'd0, entry.offset[3], 7'd0, entry.offset[2]};
        default: return {23'd0, entry.step};
      endcase
    endfunction

    static function automatic entry_t entry_from_words(input logic [31:0] words[9]);
      entry_t entry;
      entry.switches = {words[4][15:0], words[3], words[2], words[1], words[0]};
      entry.mask = words[5];
      entry.offset[0] = words[6][8:0];
      entry.offset[1] = words[6][24:16];
      entry.offset[2] = words[7][8:0];
      entry.offset[3] = words[7][24:16];
      entry.step = words[8][8:0];
      return entry;
    endfunction

    static function automatic entry_t make_entry(input int source[32], input int offset0, input int offset1, input int offset2, input int offset3, input int step);
      entry_t entry;
      entry.switches = route(source);
      entry.mask = '1;
      entry.offset[0] = 9'(offset0);
      entry.offset[1] = 9'(offset1);
      entry.offset[2] = 9'(offset2);
      entry.offset[3] = 9'(offset3);
      entry.step = 9'(step);
      return entry;
    endfunction

    static function automatic entry_t row_major_entry();
      int source [32];
      for (int o = 0; o < beat_bytes; o++) begin
        source[o] = o;
      end
      return make_entry(source, 0, 1, 2, 3, 4);
    endfunction

    // patch order: per patch, channel by channel, each channel's P x P bytes
    // in row-major order
    static function automatic entry_t patch_entry(input int patch, input int channels, output int group_beats, output int group_step);
      int source [32];
      int patch_bytes;
      int plane;
      int words;
      patch_bytes = patch * patch * channels;
      plane = patch * patch;
      words = plane / 8;
      group_beats = 0;
      group_step = 0;
      if (patch_bytes <= 32) begin
        for (int o = 0; o < beat_bytes; o++) begin
          source[o] = (o / patch_bytes) * patch_bytes + ((o % patch_bytes) % plane) * channels + (o % patch_bytes) / plane;
        end
        return make_entry(source, 0, 1, 2, 3, 4);
      end
      if (channels == 1) begin
        return row_major_entry();
      end
      if (channels == 2) begin
        for (int o = 0; o < beat_bytes; o++) begin
          source[o] = (o < 16) ? 2 * o : 2 * (o - 16) + 1;
        end
        group_beats = plane / 16;
        group_step = (2 * words) % 512;
        return make_entry(source, 0, 1, words, words + 1, 2);
      end
      for (int o = 0; o < beat_bytes; o++) begin
        source[o] = 4 * (o % 8) + o / 8;
      end
      group_beats = plane / 8;
      group_step = (4 * words) % 512;
      return make_entry(source, 0, words, 2 * words, 3 * words, 1);
    endfunction

    // bank of a word address, from the implementation plan's mapping: word
    // column c of tile row r is held in bank (c + r + (r >> 3)) mod 8
    static function automatic int bank_of(input int address);
      int row;
      row = address / 8;
      return (address % 8 + row + row / 8) % 8;
    endfunction

    // stall cycles of the write crossbar and its four-entry conflict queue,
    // as model/throughput.py counts them (crossbar_cycles less the beats),
    // for beats that reach stage X back to back. 'banks' holds four entries a
    // beat, the bank of each word in word order, or -1 for a word that writes
    // nothing. Each cycle every bank takes its oldest queued word, then the
    // new beat's words in word order. The beat is held when its losing words
    // outnumber the entries that were free at the start of the cycle.
    static function automatic int crossbar_stalls(input int banks[$]);
      int queue [$];
      int remaining [$];
      int losers [$];
      bit taken [8];
      int beats;
      int beat;
      int stalls;
      int free;
      int bank;
      beats = banks.size() / word_count;
      beat = 0;
      stalls = 0;
      while (beat < beats) begin
        free = queue_entries - queue.size();
        for (int b = 0; b < bank_count; b++) begin
          taken[b] = 0;
        end
        remaining.delete();
        losers.delete();
        for (int i = 0; i < queue.size(); i++) begin
          if (taken[queue[i]]) begin
            remaining.push_back(queue[i]);
          end else begin
            taken[queue[i]] = 1;
          end
        end
        for (int k = 0; k < word_count; k++) begin
          bank = banks[word_count * beat + k];
          if (bank >= 0) begin
            if (taken[bank]) begin
              losers.push_back(bank);
            end else begin
              taken[bank] = 1;
            end
          end
        end
        if (losers.size() <= free) begin
          for (int i = 0; i < losers.size(); i++) begin
            remaining.push_back(losers[i]);
          end
          beat++;
        end else begin
          stalls++;
        end
        queue = remaining;
      end
      return stalls;
    endfunction

  endclass

endpackage
