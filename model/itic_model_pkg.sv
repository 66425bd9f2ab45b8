// ITIC reference model

package itic_model_pkg;

  localparam int MAX_TAPS = 20;
  localparam int SEG_WORDS = 512;
  localparam int NBR_WORDS = 256;
  localparam int SEG_SAMPLES = 4096;

  // Bits before sample 0 sit below BIT_OFFSET in the bit table
  localparam int BIT_OFFSET = MAX_TAPS;

  // Hold model state
  int taps = 16;
  int coef [2][MAX_TAPS];
  bit history [2][MAX_TAPS];

  // Buffer one segment
  bit [63:0] sample_word [SEG_WORDS];
  bit [31:0] neighbor_word [NBR_WORDS];
  bit [63:0] out_word [SEG_WORDS];

  // Count saturation events
  int residual_high;
  int residual_low;
  int output_high;
  int output_low;
  int coef_high;
  int coef_low;

  bit bits [2][SEG_SAMPLES + BIT_OFFSET];

  function automatic int saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return int'(high);
    if (value < low)
      return int'(low);
    return int'(value);
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic void model_reset(int taps_value);
    taps = taps_value;
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < MAX_TAPS; j++) begin
        coef[k][j] = 0;
        history[k][j] = 0;
      end
    end
  endfunction

  function automatic void clear_events();
    residual_high = 0;
    residual_low = 0;
    output_high = 0;
    output_low = 0;
    coef_high = 0;
    coef_low = 0;
  endfunction

  function automatic int sample_value(int n);
    bit [7:0] byte_value;
    byte_value = sample_word[n / 8][8 * (n % 8) +: 8];
    return int'($signed(byte_value));
  endfunction

  // Fill the bit table from the neighbor words and the history
  function automatic void load_bits(bit sector);
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < BIT_OFFSET; i++)
        bits[k][i] = 0;
      for (int i = 1; i < taps; i++)
        bits[k][BIT_OFFSET - i] = sector ? 1'b0 : history[k][i - 1];
      for (int n = 0; n < SEG_SAMPLES; n++)
        bits[k][BIT_OFFSET + n] = neighbor_word[n / 16][16 * k + n % 16];
    end
  endfunction

  function automatic int lane_residual(int n, bit [1:0] enables);
    longint sum;
    longint estimate;
    longint difference;
    sum = 0;
    for (int k = 0; k < 2; k++) begin
      if (enables[k]) begin
        for (int j = 0; j < taps; j++) begin
          if (bits[k][BIT_OFFSET + n - j])
            sum += coef[k][j];
          else
            sum -= coef[k][j];
        end
      end
    end
    estimate = round_shift(sum, 6);
    difference = sample_value(n) - estimate;
    if (difference > 511)
      residual_high++;
    if (difference < -512)
      residual_low++;
    return saturate(difference, 10);
  endfunction

  // Run every pass of one segment
  function automatic void model_run_segment(int passes, bit [1:0] enables, int shift, bit sector);
    longint acc [2][MAX_TAPS];
    int residual;
    int updated;
    int output_value;

    load_bits(sector);

    for (int pass = 0; pass < passes; pass++) begin
      bit final_pass;
      final_pass = (pass == passes - 1);
      for (int k = 0; k < 2; k++)
        for (int j = 0; j < MAX_TAPS; j++)
          acc[k][j] = 0;

      for (int n = 0; n < SEG_SAMPLES; n++) begin
        residual = lane_residual(n, enables);
        if (final_pass) begin
          if (residual > 127)
            output_high++;
          if (residual < -128)
            output_low++;
          output_value = saturate(residual, 8);
          out_word[n / 8][8 * (n % 8) +: 8] = output_value[7:0];
        end else begin
          for (int k = 0; k < 2; k++) begin
            for (int j = 0; j < taps; j++) begin
              if (bits[k][BIT_OFFSET + n - j])
                acc[k][j] += residual;
              else
                acc[k][j] -= residual;
            end
          end
        end
      end

      if (!final_pass) begin
        for (int k = 0; k < 2; k++) begin
          if (enables[k]) begin
            for (int j = 0; j < taps; j++) begin
              updated = coef[k][j] + int'(round_shift(acc[k][j], shift));
              if (updated > 2047)
                coef_high++;
              if (updated < -2048)
                coef_low++;
              coef[k][j] = saturate(updated, 12);
            end
          end
        end
      end
    end

    // Keep the last bits of both neighbors, enabled or not
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < taps - 1; i++)
        history[k][i] = bits[k][BIT_OFFSET + SEG_SAMPLES - 1 - i];
  endfunction

endpackage
