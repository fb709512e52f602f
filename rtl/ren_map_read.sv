// ==========================================================================
// ren_map_read.sv  Map read ports of one slot
// ==========================================================================

module ren_map_read
  import ren_pkg::*;
(
  input  logic [LOGICAL_REGS-1:0][TAG_WIDTH-1:0] map_int,
  input  logic [LOGICAL_REGS-1:0][TAG_WIDTH-1:0] map_vec,
  input  logic                                   slot_class,
  input  logic [3:0][REG_WIDTH-1:0]              logical,
  output logic [3:0][TAG_WIDTH-1:0]              tag
);

  // Ports 0 to 2 are the sources, port 3 the old destination. Each register
  // number is decoded once for both maps, so a read is a flat AND-OR.
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [LOGICAL_REGS-1:0]              select;
    logic [LOGICAL_REGS:0][TAG_WIDTH-1:0] chain_int;
    logic [LOGICAL_REGS:0][TAG_WIDTH-1:0] chain_vec;

    for (genvar e = 0; e < LOGICAL_REGS; e++) begin : g_decode
      assign select[e] = logical[p] == REG_WIDTH'(e);
    end

    assign chain_int[0] = '0;
    assign chain_vec[0] = '0;

    for (genvar e = 0; e < LOGICAL_REGS; e++) begin : g_entry
      assign chain_int[e+1] = chain_int[e] | ({TAG_WIDTH{select[e]}} & map_int[e]);
      assign chain_vec[e+1] = chain_vec[e] | ({TAG_WIDTH{select[e]}} & map_vec[e]);
    end

    assign tag[p] = slot_class ? chain_vec[LOGICAL_REGS] : chain_int[LOGICAL_REGS];
  end

endmodule
