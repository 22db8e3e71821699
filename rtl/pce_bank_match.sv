// Rule match and priority over the entries of one bucket.

module pce_bank_match #(
  parameter int RULES_PER_LEAF = 4
) (
  input  logic [RULES_PER_LEAF-1:0][127:0] low,   // low bounds of each entry, key layout
  input  logic [RULES_PER_LEAF-1:0][127:0] high,  // high bounds of each entry
  input  logic [RULES_PER_LEAF-1:0][127:0] key,   // each entry's own copy of the key
  output logic                             hit,
  output logic [1:0]                       entry
);

  // KEY FIELDS
  localparam int FIELDS = 8;

  function automatic int field_lsb(input int code);
    case (code)
      0: return 96;
      1: return 64;
      2: return 48;
      3: return 32;
      4: return 24;
      5: return 18;
      6: return 6;
      default: return 0;
    endcase
  endfunction

  function automatic int field_width(input int code);
    case (code)
      0: return 32;
      1: return 32;
      2: return 16;
      3: return 16;
      4: return 8;
      5: return 6;
      6: return 12;
      default: return 6;
    endcase
  endfunction

  // ENTRY MATCH
  logic [RULES_PER_LEAF-1:0] entry_match;

  for (genvar r = 0; r < RULES_PER_LEAF; r++) begin : g_entry
    logic [FIELDS-1:0] field_match;

    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      localparam int LSB = field_lsb(f);
      localparam int WIDTH = field_width(f);

      logic [WIDTH-1:0] value;
      logic [WIDTH-1:0] lower;
      logic [WIDTH-1:0] upper;

      assign value = key[r][LSB +: WIDTH];
      assign lower = low[r][LSB +: WIDTH];
      assign upper = high[r][LSB +: WIDTH];
      assign field_match[f] = (value >= lower) && (value <= upper);
    end

    assign entry_match[r] = &field_match;
  end

  // PRIORITY
  always_comb begin
    entry = '0;
    for (int r = RULES_PER_LEAF - 1; r >= 0; r--) begin
      if (entry_match[r])
        entry = 2'(r);
    end
  end

  assign hit = |entry_match;

endmodule
