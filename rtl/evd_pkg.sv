// Shared constants and types of the evd block

package evd_pkg;

  localparam int DEFAULT_LANES = 3;

  localparam logic [31:0] ID_VALUE = 32'h4556_4431;

  // cold-start sign pattern, two bits for each entry of V0
  localparam logic [127:0] START_PATTERN = 128'h5fa1_3e16_ef52_8815_e39d_c437_4722_ace1;
  localparam logic signed [15:0] START_MAGNITUDE = 16'sd5793;

  localparam int MAX_SUBBANDS = 18;

  // report settings, latched with the first beat of a report
  typedef struct packed {
    logic [4:0] subbands;
    logic [6:0] vectors;
    logic [2:0] cols;
    logic [2:0] iters;
    logic [3:0] tolerance;
    logic [2:0] carrier;
    logic       cold;
  } settings_t;

  // a subband handed from the stager to the build
  typedef struct packed {
    settings_t  settings;
    logic [4:0] subband;
  } buffer_info_t;

  // row j of the cold-start matrix, column k at [32k+31:32k]
  function automatic logic [127:0] start_row(input logic [3:0] row);
    logic [127:0] result;
    logic [6:0] bit_index;
    for (int k = 0; k < 4; k++) begin
      bit_index = 7'(2 * (4 * row + k));
      result[32*k +: 16] = START_PATTERN[bit_index] ? -START_MAGNITUDE : START_MAGNITUDE;
      result[32*k+16 +: 16] = START_PATTERN[bit_index + 7'd1] ? -START_MAGNITUDE : START_MAGNITUDE;
    end
    return result;
  endfunction

  // first triangle index of row i
  function automatic logic [7:0] row_start(input logic [3:0] row);
    int index;
    index = int'(row);
    return 8'(16 * index - (index * (index - 1)) / 2);
  endfunction

endpackage
