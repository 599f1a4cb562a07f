// Twiddle ROM: W = wr + j wi ~ 1024 exp(-j 2 pi e / 64), wr = floor(1024 cos + 0.5), wi = floor(-1024 sin + 0.5)

module rxeq_twiddle_table (
  input  logic [5:0]         exponent,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sum,
  output logic signed [11:0] difference
);

  // First quadrant, rounded as above; the other quadrants follow by symmetry because no entry
  // lies on a rounding tie.
  function automatic int quarter_cosine(int k);
    case (k)
      0: return 1024;
      1: return 1019;
      2: return 1004;
      3: return 980;
      4: return 946;
      5: return 903;
      6: return 851;
      7: return 792;
      8: return 724;
      9: return 650;
      10: return 569;
      11: return 483;
      12: return 392;
      13: return 297;
      14: return 200;
      15: return 100;
      default: return 0;
    endcase
  endfunction

  function automatic int full_cosine(int e);
    int turn;
    turn = e % 64;
    if (turn <= 16) begin
      return quarter_cosine(turn);
    end
    if (turn <= 32) begin
      return -quarter_cosine(32 - turn);
    end
    if (turn <= 48) begin
      return -quarter_cosine(turn - 32);
    end
    return quarter_cosine(64 - turn);
  endfunction

  // wi(e) = wr(e + 16), since -sin(x) = cos(x + pi/2); entry e sits in bits 12e + 11 .. 12e
  function automatic logic [64*12-1:0] build_table(int kind);
    logic [64*12-1:0] result;
    result = '0;
    for (int e = 0; e < 64; e++) begin
      case (kind)
        0: result[12*e +: 12] = 12'(full_cosine(e));
        1: result[12*e +: 12] = 12'(full_cosine(e) + full_cosine(e + 16));
        default: result[12*e +: 12] = 12'(full_cosine(e) - full_cosine(e + 16));
      endcase
    end
    return result;
  endfunction

  localparam logic [64*12-1:0] COSINE = build_table(0);
  localparam logic [64*12-1:0] SUM = build_table(1);
  localparam logic [64*12-1:0] DIFFERENCE = build_table(2);

  assign cosine = COSINE[12*exponent +: 12];
  assign sum = SUM[12*exponent +: 12];
  assign difference = DIFFERENCE[12*exponent +: 12];

endmodule
