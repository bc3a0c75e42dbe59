// Testbench constants and field helpers

package rtu_tb_pkg;

  // case file limits
  localparam int MAX_RAYS = 16384;
  localparam int MAX_NODES = 65536;
  localparam int MAX_ITEMS = 262144;
  localparam int MAX_UPDATES = 16384;
  localparam int MAX_BATCHES = MAX_RAYS;

  // register map
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_ROOT_NODE = 12'h004;
  localparam logic [11:0] REG_BATCH_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_NODE_LEAD = 12'h00C;
  localparam logic [11:0] REG_ERROR_STATUS = 12'h010;
  localparam logic [11:0] REG_DROPPED_RESPONSES = 12'h014;
  localparam logic [11:0] REG_DROPPED_TMAX = 12'h018;
  localparam logic [11:0] REG_NODE_LATENCY_MAX = 12'h01C;
  localparam logic [11:0] REG_SLICE_BASE = 12'h100;
  localparam logic [11:0] REG_SLICE_STRIDE = 12'h020;

  // slice counter offsets
  localparam int SLICE_RAYS = 0;
  localparam int SLICE_BOX_TESTS = 1;
  localparam int SLICE_SPANS = 2;
  localparam int SLICE_LEAF_ITEMS = 3;
  localparam int SLICE_OVERFLOW = 4;
  localparam int SLICE_BATCHES = 5;
  localparam int SLICE_COUNTERS = 6;

  // global registers: address, writable bits, reset value
  localparam int GLOBAL_REGISTERS = 8;
  localparam logic [11:0] GLOBAL_ADDRESS [GLOBAL_REGISTERS] = '{
    REG_CONTROL, REG_ROOT_NODE, REG_BATCH_TIMEOUT, REG_NODE_LEAD,
    REG_ERROR_STATUS, REG_DROPPED_RESPONSES, REG_DROPPED_TMAX, REG_NODE_LATENCY_MAX
  };
  localparam logic [31:0] GLOBAL_RW_MASK [GLOBAL_REGISTERS] = '{
    32'h0000_0001, 32'h7FFF_FFFF, 32'h0000_FFFF, 32'h0000_00FF,
    32'h0, 32'h0, 32'h0, 32'h0
  };
  localparam logic [31:0] GLOBAL_RESET [GLOBAL_REGISTERS] = '{
    32'd0, 32'd0, 32'd64, 32'd16, 32'd0, 32'd0, 32'd0, 32'd0
  };
  localparam string GLOBAL_NAME [GLOBAL_REGISTERS] = '{
    "CONTROL", "ROOT_NODE", "BATCH_TIMEOUT", "NODE_LEAD",
    "ERROR_STATUS", "DROPPED_RESPONSES", "DROPPED_TMAX", "NODE_LATENCY_MAX"
  };
  localparam string SLICE_NAME [SLICE_COUNTERS] = '{
    "SLICE_RAYS", "SLICE_BOX_TESTS", "SLICE_SPANS",
    "SLICE_LEAF_ITEMS", "SLICE_OVERFLOW", "SLICE_BATCHES"
  };

  // error status bits
  localparam int ERROR_OVERFLOW = 0;
  localparam int ERROR_DROPPED_RESPONSE = 1;
  localparam int ERROR_TMAX_DROPPED = 2;

  // limits of the specification
  localparam int NODE_LATENCY_LIMIT = 14;
  localparam int RESET_CYCLES = 16;

  // leaf item kinds
  localparam logic [1:0] ITEM_LEAF = 2'd0;
  localparam logic [1:0] ITEM_END = 2'd1;
  localparam logic [1:0] ITEM_OVERFLOW = 2'd2;

  // FP32 values used by the t-max updates
  localparam logic [31:0] FP32_MINUS_ONE = 32'hBF80_0000;

  function automatic logic [11:0] slice_register(input int slice, input int counter);
    return REG_SLICE_BASE + 12'(slice) * REG_SLICE_STRIDE + 12'(4 * counter);
  endfunction

  function automatic logic [1:0] item_kind(input logic [63:0] item);
    return item[63:62];
  endfunction

  function automatic logic [14:0] item_handle(input logic [63:0] item);
    return item[61:47];
  endfunction

  function automatic logic [15:0] item_tag(input logic [63:0] item);
    return item[46:31];
  endfunction

  function automatic logic [30:0] item_reference(input logic [63:0] item);
    return item[30:0];
  endfunction

  function automatic logic [63:0] item_key(input logic [63:0] item);
    return {item[63:62], 15'd0, item[46:0]};
  endfunction

  function automatic logic [14:0] make_handle(input int slice, input int generation, input int slot);
    return {3'(slice), 4'(generation), 8'(slot)};
  endfunction

  function automatic logic [63:0] make_update(input logic [14:0] handle, input logic [15:0] tag,
                                              input logic [31:0] value);
    return {1'b0, tag, handle, value};
  endfunction

  function automatic string kind_name(input logic [1:0] kind);
    case (kind)
      ITEM_LEAF: return "leaf";
      ITEM_END: return "end";
      ITEM_OVERFLOW: return "overflow";
      default: return "unused";
    endcase
  endfunction

endpackage
