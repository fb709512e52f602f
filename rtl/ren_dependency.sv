// ==========================================================================
// ren_dependency.sv  Intra-bundle source and old-tag override
// ==========================================================================

module ren_dependency
  import ren_pkg::*;
(
  input  logic [SLOTS-1:0]                     slot_write,
  input  logic [SLOTS-1:0]                     slot_class,
  input  logic [SLOTS-1:0][REG_WIDTH-1:0]      slot_destination,
  input  logic [SLOTS-1:0][2:0][REG_WIDTH-1:0] slot_source,
  input  logic [SLOTS-1:0][2:0]                source_valid,
  input  logic [SLOTS-1:0][TAG_WIDTH-1:0]      new_tag,
  input  logic [SLOTS-1:0][3:0][TAG_WIDTH-1:0] map_tag,
  output logic [SLOTS-1:0][2:0][TAG_WIDTH-1:0] source_tag,
  output logic [SLOTS-1:0][TAG_WIDTH-1:0]      old_tag
);

  // Operands 0 to 2 are the sources, operand 3 the old destination
  logic [SLOTS-1:0][3:0][REG_WIDTH-1:0] operand;
  logic [SLOTS-1:0][3:0]                operand_valid;

  for (genvar i = 0; i < SLOTS; i++) begin : g_operand
    assign operand[i][0]       = slot_source[i][0];
    assign operand[i][1]       = slot_source[i][1];
    assign operand[i][2]       = slot_source[i][2];
    assign operand[i][3]       = slot_destination[i];
    assign operand_valid[i][0] = source_valid[i][0];
    assign operand_valid[i][1] = source_valid[i][1];
    assign operand_valid[i][2] = source_valid[i][2];
    assign operand_valid[i][3] = slot_write[i];
  end

  // Older writer compares
  logic [SLOTS-1:0][3:0][SLOTS-1:0] match;
  logic [SLOTS-1:0][3:0][SLOTS-1:0] youngest;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    for (genvar p = 0; p < 4; p++) begin : g_port
      for (genvar j = 0; j < SLOTS; j++) begin : g_older
        if (j < i) begin : g_compare
          assign match[i][p][j] = slot_write[j]
                                & (slot_class[j] == slot_class[i])
                                & (slot_destination[j] == operand[i][p]);
        end else begin : g_none
          assign match[i][p][j] = 1'b0;
        end
      end

      // Youngest older writer wins
      for (genvar j = 0; j < SLOTS; j++) begin : g_priority
        if (j < SLOTS - 1) begin : g_masked
          assign youngest[i][p][j] = match[i][p][j] & ~(|match[i][p][SLOTS-1:j+1]);
        end else begin : g_last
          assign youngest[i][p][j] = match[i][p][j];
        end
      end
    end
  end

  // Override select and zero fill
  logic [SLOTS-1:0][3:0][TAG_WIDTH-1:0] result;

  for (genvar i = 0; i < SLOTS; i++) begin : g_select
    for (genvar p = 0; p < 4; p++) begin : g_port
      logic [SLOTS:0][TAG_WIDTH-1:0] chain;

      assign chain[0] = (|match[i][p]) ? '0 : map_tag[i][p];

      for (genvar j = 0; j < SLOTS; j++) begin : g_older
        assign chain[j+1] = chain[j] | ({TAG_WIDTH{youngest[i][p][j]}} & new_tag[j]);
      end

      assign result[i][p] = chain[SLOTS] & {TAG_WIDTH{operand_valid[i][p]}};
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_result
    assign source_tag[i][0] = result[i][0];
    assign source_tag[i][1] = result[i][1];
    assign source_tag[i][2] = result[i][2];
    assign old_tag[i]       = result[i][3];
  end

endmodule
