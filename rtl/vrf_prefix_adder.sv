module vrf_prefix_adder (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // kogge-stone carry tree, named in "On teaching fast adder designs: revisiting Ladner &
  // Fischer" (section 8), over the (g, p) operator of its section 6.7, which the lecture notes
  // on adders give as the PGK operator (section 2.4). its five levels with a fanout of two
  // replace the deeper recursive circuit of section 6.4 to keep the accumulate in one cycle
  localparam int SPAN = 31;
  localparam int LEVELS = 5;
  localparam int LAST_DISTANCE = 1 << (LEVELS - 1);

  logic [31:0] propagate;
  logic [SPAN-1:0] last_generate;
  logic [SPAN-1:LAST_DISTANCE] last_propagate;
  logic [31:0] carry;

  assign propagate = a ^ b;

  // group generate and propagate
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int PROPAGATE_LOW = (level == LEVELS - 1) ? LAST_DISTANCE : 0;

    logic [SPAN-1:0] group_generate;
    logic [SPAN-1:PROPAGATE_LOW] group_propagate;

    if (level == 0) begin : g_leaf
      assign group_generate = a[SPAN-1:0] & b[SPAN-1:0];
      assign group_propagate = propagate[SPAN-1:0];
    end else begin : g_node
      localparam int DISTANCE = 1 << (level - 1);

      logic [SPAN-1:0] previous_generate;
      logic [SPAN-1:0] previous_propagate;

      assign previous_generate = g_level[level-1].group_generate;
      assign previous_propagate = g_level[level-1].group_propagate;

      for (genvar position = 0; position < SPAN; position++) begin : g_position
        if (position < DISTANCE) begin : g_pass
          assign group_generate[position] = previous_generate[position];
          if (position >= PROPAGATE_LOW) begin : g_propagate
            assign group_propagate[position] = previous_propagate[position];
          end
        end else begin : g_merge
          assign group_generate[position] = previous_generate[position] | (previous_propagate[position] & previous_generate[position-DISTANCE]);
          if (position >= PROPAGATE_LOW) begin : g_propagate
            assign group_propagate[position] = previous_propagate[position] & previous_propagate[position-DISTANCE];
          end
        end
      end
    end
  end

  // last level and sum
  assign last_generate = g_level[LEVELS-1].group_generate;
  assign last_propagate = g_level[LEVELS-1].group_propagate;

  assign carry[0] = 1'b0;

  for (genvar position = 0; position < SPAN; position++) begin : g_carry
    if (position < LAST_DISTANCE) begin : g_pass
      assign carry[position+1] = last_generate[position];
    end else begin : g_merge
      assign carry[position+1] = last_generate[position] | (last_propagate[position] & last_generate[position-LAST_DISTANCE]);
    end
  end

  assign sum = propagate ^ carry;

endmodule
