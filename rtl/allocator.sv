// List space allocator

module allocator
  import rtu_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // root list of a new batch
  input  logic            init,
  input  logic [8:0]      init_rays,

  // reservation for the span about to test
  input  logic            reserve,
  input  logic [1:0]      span_bank,
  input  logic [5:0]      span_words,
  input  logic            stack_empty,
  input  logic [1:0]      top_bank,
  input  logic [5:0]      stack_depth,
  output logic            split,
  output logic [1:0][1:0] child_bank,
  output logic [1:0][7:0] child_start,

  // trims and release at the end of a span
  input  logic            retire,
  input  logic            retire_split,
  input  logic [5:0]      retire_words,
  input  logic [1:0][1:0] retire_child_bank,
  input  logic [1:0][7:0] retire_child_start,
  input  logic [1:0][8:0] retire_child_end,
  input  logic [1:0]      retire_bank,
  input  logic [7:0]      retire_start
);

  logic [LIST_BANKS-1:0][8:0] bank_top;
  logic [LIST_BANKS-1:0] eligible;
  logic [1:0] first_bank;
  logic [1:0] second_bank;
  logic found_first;
  logic found_second;

  // banks with room, not the span's own and not the stack top's
  always_comb begin
    for (int b = 0; b < LIST_BANKS; b++) begin
      eligible[b] = ({1'b0, bank_top[b]} + {4'd0, span_words} <= 10'(LIST_WORDS))
                    && span_bank != 2'(b)
                    && (stack_empty || top_bank != 2'(b));
    end
  end

  // pick the two lowest
  always_comb begin
    found_first = 1'b0;
    found_second = 1'b0;
    first_bank = 2'd0;
    second_bank = 2'd0;
    for (int b = 0; b < LIST_BANKS; b++) begin
      if (eligible[b]) begin
        if (!found_first) begin
          found_first = 1'b1;
          first_bank = 2'(b);
        end else if (!found_second) begin
          found_second = 1'b1;
          second_bank = 2'(b);
        end
      end
    end
  end

  assign split = found_second && ({1'b0, stack_depth} + 7'd2 <= 7'(STACK_DEPTH));
  assign child_bank[0] = first_bank;
  assign child_bank[1] = second_bank;
  assign child_start[0] = bank_top[first_bank][7:0];
  assign child_start[1] = bank_top[second_bank][7:0];

  // bump pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_top <= '0;
    end else if (init) begin
      bank_top <= '0;
      bank_top[0] <= (init_rays + 9'd7) >> 3;
    end else begin
      if (reserve && split) begin
        bank_top[first_bank] <= bank_top[first_bank] + {3'd0, span_words};
        bank_top[second_bank] <= bank_top[second_bank] + {3'd0, span_words};
      end
      if (retire) begin
        if (retire_split) begin
          bank_top[retire_child_bank[0]] <= retire_child_end[0];
          bank_top[retire_child_bank[1]] <= retire_child_end[1];
        end
        bank_top[retire_bank] <= {1'b0, retire_start};
      end
    end
  end

  // check that trims and releases happen at a bank's top
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(reserve && retire))
        else $error("allocator: reservation and retire in one cycle");
      if (retire) begin
        if (retire_split) begin
          for (int c = 0; c < 2; c++) begin
            assert (bank_top[retire_child_bank[c]] == {1'b0, retire_child_start[c]} + {3'd0, retire_words})
              else $error("allocator: trim of child %0d below the top of bank %0d", c, retire_child_bank[c]);
          end
          assert (retire_child_bank[0] != retire_child_bank[1] && retire_child_bank[0] != retire_bank
                  && retire_child_bank[1] != retire_bank)
            else $error("allocator: child list in a shared bank");
        end
        assert (bank_top[retire_bank] == {1'b0, retire_start} + {3'd0, retire_words})
          else $error("allocator: release below the top of bank %0d", retire_bank);
      end
    end
  end

endmodule
