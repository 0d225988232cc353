module xbar_table_read (
  input  logic [4:0] entry [256],
  input  logic [7:0] addr,
  output logic [4:0] data
);

  // outputs of the four levels in turn: 64, 16, 4 and 1
  logic [4:0] node [85];

  // four levels of 4:1 selection, two address bits each
  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    localparam int OUTPUTS = 64 >> (2 * stage);
    localparam int BASE = 85 - (4 * OUTPUTS - 1) / 3;
    localparam int BELOW = BASE - 4 * OUTPUTS;

    for (genvar group = 0; group < OUTPUTS; group++) begin : g_group
      for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_bit
        logic [3:0] in;

        for (genvar way = 0; way < 4; way++) begin : g_way
          if (stage == 0) begin : g_entry
            assign in[way] = entry[4 * group + way][bit_index];
          end else begin : g_lower
            assign in[way] = node[BELOW + 4 * group + way][bit_index];
          end
        end

        xbar_mux4 u_mux (
          .in     (in),
          .select (addr[2 * stage +: 2]),
          .out    (node[BASE + group][bit_index])
        );
      end
    end
  end

  assign data = node[84];

endmodule
