// AV1 sub-pixel filter coefficients and the sizes of the filter lanes' product trees.
package subpel_filters;

  // Subpel_Filters rows 0 (regular), 1 (smooth) and 2 (sharp) of the AV1 specification
  localparam logic signed [8:0] COEFFICIENTS [3][16][8] = '{
    '{
      '{0, 0, 0, 128, 0, 0, 0, 0},
      '{0, 2, -6, 126, 8, -2, 0, 0},
      '{0, 2, -10, 122, 18, -4, 0, 0},
      '{0, 2, -12, 116, 28, -8, 2, 0},
      '{0, 2, -14, 110, 38, -10, 2, 0},
      '{0, 2, -14, 102, 48, -12, 2, 0},
      '{0, 2, -16, 94, 58, -12, 2, 0},
      '{0, 2, -14, 84, 66, -12, 2, 0},
      '{0, 2, -14, 76, 76, -14, 2, 0},
      '{0, 2, -12, 66, 84, -14, 2, 0},
      '{0, 2, -12, 58, 94, -16, 2, 0},
      '{0, 2, -12, 48, 102, -14, 2, 0},
      '{0, 2, -10, 38, 110, -14, 2, 0},
      '{0, 2, -8, 28, 116, -12, 2, 0},
      '{0, 0, -4, 18, 122, -10, 2, 0},
      '{0, 0, -2, 8, 126, -6, 2, 0}
    },
    '{
      '{0, 0, 0, 128, 0, 0, 0, 0},
      '{0, 2, 28, 62, 34, 2, 0, 0},
      '{0, 0, 26, 62, 36, 4, 0, 0},
      '{0, 0, 22, 62, 40, 4, 0, 0},
      '{0, 0, 20, 60, 42, 6, 0, 0},
      '{0, 0, 18, 58, 44, 8, 0, 0},
      '{0, 0, 16, 56, 46, 10, 0, 0},
      '{0, -2, 16, 54, 48, 12, 0, 0},
      '{0, -2, 14, 52, 52, 14, -2, 0},
      '{0, 0, 12, 48, 54, 16, -2, 0},
      '{0, 0, 10, 46, 56, 16, 0, 0},
      '{0, 0, 8, 44, 58, 18, 0, 0},
      '{0, 0, 6, 42, 60, 20, 0, 0},
      '{0, 0, 4, 40, 62, 22, 0, 0},
      '{0, 0, 4, 36, 62, 26, 0, 0},
      '{0, 0, 2, 34, 62, 28, 2, 0}
    },
    '{
      '{0, 0, 0, 128, 0, 0, 0, 0},
      '{-2, 2, -6, 126, 8, -2, 2, 0},
      '{-2, 6, -12, 124, 16, -6, 4, -2},
      '{-2, 8, -18, 120, 26, -10, 6, -2},
      '{-4, 10, -22, 116, 38, -14, 6, -2},
      '{-4, 10, -22, 108, 48, -18, 8, -2},
      '{-4, 10, -24, 100, 60, -20, 8, -2},
      '{-4, 10, -24, 90, 70, -22, 10, -2},
      '{-4, 12, -24, 80, 80, -24, 12, -4},
      '{-2, 10, -22, 70, 90, -24, 10, -4},
      '{-2, 8, -20, 60, 100, -24, 10, -4},
      '{-2, 8, -18, 48, 108, -22, 10, -4},
      '{-2, 6, -14, 38, 116, -22, 10, -4},
      '{-2, 6, -10, 26, 120, -18, 8, -2},
      '{-2, 4, -6, 16, 124, -12, 6, -2},
      '{0, 2, -2, 8, 126, -6, 2, -2}
    }
  };

  // Every coefficient is even, so the lanes multiply by half of it and round by one bit
  // less. Filter 3 is taken as regular.
  function automatic logic signed [7:0] half_coefficient(
    input logic [1:0] filter,
    input logic [3:0] phase,
    input logic [2:0] tap
  );
    case (filter)
      2'd1: return COEFFICIENTS[1][phase][tap][8:1];
      2'd2: return COEFFICIENTS[2][phase][tap][8:1];
      default: return COEFFICIENTS[0][phase][tap][8:1];
    endcase
  endfunction

  // SIZES OF THE PRODUCT TREES

  typedef int tap_table_t [8];

  // Signed width of each tap's half coefficient over all filters and phases
  localparam tap_table_t TAP_BITS = '{2, 4, 5, 8, 7, 5, 4, 2};

  // Radix-4 Booth digits of each tap's half coefficient
  function automatic tap_table_t digit_table();
    tap_table_t digits;
    for (int tap = 0; tap < 8; tap++) begin
      digits[tap] = (TAP_BITS[tap] + 1) / 2;
    end
    return digits;
  endfunction

  localparam tap_table_t BOOTH_DIGITS = digit_table();

  // Index of each tap's first Booth row in the product tree
  function automatic tap_table_t row_table();
    tap_table_t rows;
    int row;
    row = 0;
    for (int tap = 0; tap < 8; tap++) begin
      rows[tap] = row;
      row += BOOTH_DIGITS[tap];
    end
    return rows;
  endfunction

  localparam tap_table_t FIRST_ROW = row_table();

  // Booth rows of all eight taps, then two rows for the last digits' negation bits
  localparam int BOOTH_ROWS = FIRST_ROW[7] + BOOTH_DIGITS[7];
  localparam int TREE_ROWS = BOOTH_ROWS + 2;

  // Rows left after a number of carry-save levels
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count -= count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    for (int level = 0; level < 16; level++) begin
      if (count > 2) begin
        count -= count / 3;
        levels++;
      end
    end
    return levels;
  endfunction

endpackage
