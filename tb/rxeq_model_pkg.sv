`timescale 1ns/1fs

// Bit-exact prediction of the slice's arithmetic for the testbench
package rxeq_model_pkg;

  localparam int POINTS = 64;
  localparam int KEPT = 58;
  localparam int SYMBOLS = 26;
  localparam int SENT = 24;
  localparam int LMS_DELAY = 16;

  function automatic longint rshift(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint wrap(longint value, int bits);
    longint field;
    field = value & ((longint'(1) <<< bits) - 1);
    if (field >= (longint'(1) <<< (bits - 1)))
      field = field - (longint'(1) <<< bits);
    return field;
  endfunction

  function automatic int bitrev(int value, int bits);
    int result;
    result = 0;
    for (int i = 0; i < bits; i++)
      result = (result << 1) | ((value >> i) & 1);
    return result;
  endfunction

  // One coefficient set, indexed by bin
  class rxeq_coefficients;
    int re[POINTS];
    int im[POINTS];

    function void copy_from(rxeq_coefficients other);
      for (int k = 0; k < POINTS; k++) begin
        re[k] = other.re[k];
        im[k] = other.im[k];
      end
    endfunction

    // COEF register layout: re in [10:0], im in [26:16]
    function logic [31:0] register_word(int k);
      return {5'd0, 11'(im[k]), 5'd0, 11'(re[k])};
    endfunction

    function logic [31:0] read_word(int k);
      return {16'(signed'(11'(im[k]))), 16'(signed'(11'(re[k])))};
    endfunction

    function void set_from_register(int k, logic [31:0] word);
      re[k] = int'(signed'(word[10:0]));
      im[k] = int'(signed'(word[26:16]));
    endfunction

    function bit same_as(rxeq_coefficients other);
      for (int k = 0; k < POINTS; k++)
        if (re[k] != other.re[k] || im[k] != other.im[k])
          return 0;
      return 1;
    endfunction
  endclass

  // FFT, dispersion filter and IFFT of one block, then the equalizers with their LMS state
  class rxeq_reference;
    int twiddle_re[2][48];
    int twiddle_im[2][48];
    longint xr[POINTS];
    longint xi[POINTS];
    int kept[KEPT];

    int ffe_accumulator[7];
    int dfe_accumulator[2];

    // CONTROL register, and the block's own copy taken as it starts
    bit ffe_adapt;
    bit dfe_adapt;
    int ffe_step;
    int dfe_step;
    bit block_ffe_adapt;
    bit block_dfe_adapt;
    int block_ffe_step;
    int block_dfe_step;

    // Pending updates with the adapt bits of the block that built them
    longint symbol_index;
    int ffe_update[LMS_DELAY][7];
    int dfe_update[LMS_DELAY][2];
    bit ffe_update_adapt[LMS_DELAY];
    bit dfe_update_adapt[LMS_DELAY];
    logic [8:0] decision[SENT];

    function new();
      for (int table_index = 0; table_index < 2; table_index++) begin
        int group;
        group = table_index == 0 ? 64 : 16;
        for (int e = 0; e < 3 * group / 4; e++) begin
          real angle;
          angle = 2.0 * 3.14159265358979323846 * e / group;
          twiddle_re[table_index][e] = int'($floor(1024.0 * $cos(angle) + 0.5));
          twiddle_im[table_index][e] = int'($floor(-1024.0 * $sin(angle) + 0.5));
        end
      end
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < 7; i++)
        ffe_accumulator[i] = i == 3 ? 512 << 8 : 0;
      dfe_accumulator[0] = 0;
      dfe_accumulator[1] = 0;
      ffe_adapt = 0;
      dfe_adapt = 0;
      ffe_step = 11;
      dfe_step = 11;
      block_ffe_adapt = 0;
      block_dfe_adapt = 0;
      block_ffe_step = 11;
      block_dfe_step = 11;
      symbol_index = 0;
      for (int d = 0; d < LMS_DELAY; d++) begin
        for (int i = 0; i < 7; i++)
          ffe_update[d][i] = 0;
        dfe_update[d][0] = 0;
        dfe_update[d][1] = 0;
        ffe_update_adapt[d] = 0;
        dfe_update_adapt[d] = 0;
      end
    endfunction

    function void copy_from(rxeq_reference other);
      ffe_accumulator = other.ffe_accumulator;
      dfe_accumulator = other.dfe_accumulator;
      ffe_adapt = other.ffe_adapt;
      dfe_adapt = other.dfe_adapt;
      ffe_step = other.ffe_step;
      dfe_step = other.dfe_step;
      block_ffe_adapt = other.block_ffe_adapt;
      block_dfe_adapt = other.block_dfe_adapt;
      block_ffe_step = other.block_ffe_step;
      block_dfe_step = other.block_dfe_step;
      symbol_index = other.symbol_index;
      ffe_update = other.ffe_update;
      dfe_update = other.dfe_update;
      ffe_update_adapt = other.ffe_update_adapt;
      dfe_update_adapt = other.dfe_update_adapt;
    endfunction

    // Register view
    function void write_control(logic [31:0] value);
      ffe_adapt = value[0];
      dfe_adapt = value[1];
      ffe_step = int'(value[11:8]);
      dfe_step = int'(value[15:12]);
    endfunction

    function logic [31:0] control();
      return {16'd0, 4'(dfe_step), 4'(ffe_step), 6'd0, dfe_adapt, ffe_adapt};
    endfunction

    function void write_ffe_tap(int index, logic [31:0] value);
      ffe_accumulator[index] = int'(signed'(value[11:0])) <<< 8;
    endfunction

    function void write_dfe_tap(int index, logic [31:0] value);
      dfe_accumulator[index] = int'(signed'(value[9:0])) <<< 8;
    endfunction

    function logic [31:0] ffe_tap(int index);
      return 32'(ffe_accumulator[index] >>> 8);
    endfunction

    function logic [31:0] dfe_tap(int index);
      return 32'(dfe_accumulator[index] >>> 8);
    endfunction

    // Applies a setup write and returns 0 for an address it does not model
    function bit write_register(logic [11:0] address, logic [31:0] data);
      if (address == 12'h004)
        write_control(data);
      else if (address >= 12'h020 && address <= 12'h038 && address[1:0] == 2'b00)
        write_ffe_tap((int'(address) - 'h20) / 4, data);
      else if (address == 12'h040 || address == 12'h044)
        write_dfe_tap((int'(address) - 'h40) / 4, data);
      else
        return 0;
      return 1;
    endfunction

    // Transforms
    function void butterfly(int p, int q);
      longint ar;
      longint ai;
      ar = xr[p];
      ai = xi[p];
      xr[p] = ar + xr[q];
      xi[p] = ai + xi[q];
      xr[q] = ar - xr[q];
      xi[q] = ai - xi[q];
    endfunction

    function void half_butterfly(int p, int q, bit rotate);
      longint sr;
      longint si;
      longint dr;
      longint di;
      sr = rshift(xr[p] + xr[q], 1);
      si = rshift(xi[p] + xi[q], 1);
      dr = rshift(xr[p] - xr[q], 1);
      di = rshift(xi[p] - xi[q], 1);
      xr[p] = sr;
      xi[p] = si;
      if (rotate) begin
        xr[q] = -di;
        xi[q] = dr;
      end else begin
        xr[q] = dr;
        xi[q] = di;
      end
    endfunction

    function void forward_twiddle(int p, int table_index, int e);
      longint wr;
      longint wi;
      longint zr;
      longint zi;
      wr = twiddle_re[table_index][e];
      wi = twiddle_im[table_index][e];
      zr = xr[p];
      zi = xi[p];
      xr[p] = rshift(zr * wr - zi * wi, 11);
      xi[p] = rshift(zr * wi + zi * wr, 11);
    endfunction

    function void inverse_twiddle(int p, int table_index, int e);
      longint wr;
      longint wi;
      longint zr;
      longint zi;
      wr = twiddle_re[table_index][e];
      wi = twiddle_im[table_index][e];
      zr = xr[p];
      zi = xi[p];
      xr[p] = saturate(rshift(zr * wr + zi * wi, 10), 16);
      xi[p] = saturate(rshift(zi * wr - zr * wi, 10), 16);
    endfunction

    function void fft();
      for (int m = 0; m < 3; m++) begin
        int group;
        group = 64 >> (2 * m);
        for (int base = 0; base < POINTS; base += group) begin
          for (int n = 0; n < group / 2; n++)
            butterfly(base + n, base + n + group / 2);
          for (int h = 0; h < 2; h++) begin
            int start;
            start = base + h * group / 2;
            for (int n = 0; n < group / 4; n++) begin
              int q;
              q = start + n + group / 4;
              if (h == 1) begin
                longint br;
                br = xr[q];
                xr[q] = xi[q];
                xi[q] = -br;
              end
              butterfly(start + n, q);
            end
          end
          if (m < 2)
            for (int h = 0; h < 2; h++)
              for (int r = 0; r < 2; r++)
                for (int n = 0; n < group / 4; n++)
                  forward_twiddle(base + h * group / 2 + r * group / 4 + n, m, n * (h + 2 * r));
        end
      end
    endfunction

    function void filter(rxeq_coefficients h);
      for (int p = 0; p < POINTS; p++) begin
        int k;
        longint yr;
        longint yi;
        k = bitrev(p, 6);
        yr = saturate(rshift(xr[p] * h.re[k] - xi[p] * h.im[k], 9), 16);
        yi = saturate(rshift(xr[p] * h.im[k] + xi[p] * h.re[k], 9), 16);
        xr[p] = yr;
        xi[p] = yi;
      end
    endfunction

    function void ifft();
      for (int m = 2; m >= 0; m--) begin
        int group;
        group = 64 >> (2 * m);
        for (int base = 0; base < POINTS; base += group) begin
          if (m < 2)
            for (int h = 0; h < 2; h++)
              for (int r = 0; r < 2; r++)
                for (int n = 0; n < group / 4; n++)
                  inverse_twiddle(base + h * group / 2 + r * group / 4 + n, m, n * (h + 2 * r));
          for (int h = 0; h < 2; h++) begin
            int start;
            start = base + h * group / 2;
            for (int n = 0; n < group / 4; n++)
              half_butterfly(start + n, start + n + group / 4, h == 1);
          end
          for (int n = 0; n < group / 2; n++)
            half_butterfly(base + n, base + n + group / 2, 0);
        end
      end
    endfunction

    // Beat b carries x[4b + m] in bits [20m + 19 : 20m] as {Q, I}
    function void transform(logic [79:0] beats[16], rxeq_coefficients h);
      for (int b = 0; b < 16; b++)
        for (int m = 0; m < 4; m++) begin
          logic [19:0] sample;
          sample = beats[b][20 * m +: 20];
          xr[4 * b + m] = longint'(signed'(sample[9:0]));
          xi[4 * b + m] = longint'(signed'(sample[19:10]));
        end
      fft();
      filter(h);
      ifft();
      for (int n = 6; n < POINTS; n++)
        kept[n - 6] = int'(saturate(xr[n], 8));
    endfunction

    // Equalizers over the kept samples, giving decision[] as {last, reliability, symbol}
    function void equalize();
      int level_1;
      int level_2;
      level_1 = 0;
      level_2 = 0;

      // CONTROL as the first kept pair enters the FFE
      block_ffe_adapt = ffe_adapt;
      block_dfe_adapt = dfe_adapt;
      block_ffe_step = ffe_step;
      block_dfe_step = dfe_step;

      for (int k = 0; k < SYMBOLS; k++) begin
        longint sum;
        longint z;
        longint v;
        int symbol;
        int level;
        int error;
        int magnitude;
        int reliability;
        int slot;
        int source;
        sum = 0;
        for (int i = 0; i < 7; i++)
          sum += longint'(ffe_accumulator[i] >>> 8) * kept[2 * k + i];
        z = wrap(rshift(sum, 7), 10);
        v = wrap(z - longint'(dfe_accumulator[0] >>> 8) * level_1
                   - longint'(dfe_accumulator[1] >>> 8) * level_2, 10);
        symbol = int'((v + 512) >>> 8);
        level = 2 * symbol - 3;
        error = 128 * level - int'(v);
        magnitude = error < 0 ? -error : error;
        reliability = (128 - magnitude) >> 1;
        if (reliability > 63)
          reliability = 63;

        // LMS terms of this symbol, applied LMS_DELAY symbols later
        slot = int'(symbol_index % LMS_DELAY);
        for (int i = 0; i < 7; i++)
          ffe_update[slot][i] = k >= 2 ? int'(rshift(longint'(error) * kept[2 * k + i], block_ffe_step)) : 0;
        dfe_update[slot][0] = k >= 2 ? int'(rshift(longint'(error) * level_1, block_dfe_step)) : 0;
        dfe_update[slot][1] = k >= 2 ? int'(rshift(longint'(error) * level_2, block_dfe_step)) : 0;
        ffe_update_adapt[slot] = block_ffe_adapt;
        dfe_update_adapt[slot] = block_dfe_adapt;
        if (k >= 2)
          decision[k - 2] = {k == SYMBOLS - 1, 6'(reliability), 2'(symbol)};

        // Taps for the next symbol, where both the source block and this one adapt
        symbol_index++;
        source = int'(symbol_index % LMS_DELAY);
        if (symbol_index >= LMS_DELAY) begin
          if (ffe_update_adapt[source] && block_ffe_adapt)
            for (int i = 0; i < 7; i++)
              ffe_accumulator[i] = int'(saturate(longint'(ffe_accumulator[i]) + ffe_update[source][i], 20));
          if (dfe_update_adapt[source] && block_dfe_adapt)
            for (int i = 0; i < 2; i++)
              dfe_accumulator[i] = int'(saturate(longint'(dfe_accumulator[i]) - dfe_update[source][i], 18));
        end
        level_2 = level_1;
        level_1 = level;
      end
    endfunction

    function void block(logic [79:0] beats[16], rxeq_coefficients h);
      transform(beats, h);
      equalize();
    endfunction
  endclass

endpackage
