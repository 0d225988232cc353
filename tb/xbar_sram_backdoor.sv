`timescale 1ns/1ps

module xbar_sram_backdoor
  import xbar_tb_pkg::*;
(
  input wire [3:0] wmask0
);

  int pair = -1;
  int served = 0;

  // the pair comes from the instance name, which keeps u_qmemN in a flattened netlist too
  initial begin
    string place;
    place = $sformatf("%m");
    for (int k = 0; k + 4 < place.len(); k++) begin
      if (place.substr(k, k + 3) == "qmem" && place[k + 4] >= "0" && place[k + 4] <= "3") begin
        pair = place[k + 4] - "0";
      end
    end
  end

  // macro a is written with every byte enabled, macro b with its two low bytes
  always @(upset_serial) begin
    if (upset_serial != served) begin
      served = upset_serial;
      if (pair == upset_pair && wmask0 == 4'b1111) begin
        if (sky130_sram_2kbyte_1rw1r_32x512_8.mem[upset_address] === upset_entry[31:0]) begin
          upset_matched++;
        end
      end
      if (pair == upset_pair && wmask0 == 4'b0011) begin
        if (sky130_sram_2kbyte_1rw1r_32x512_8.mem[upset_address][12:0] === upset_entry[44:32]) begin
          sky130_sram_2kbyte_1rw1r_32x512_8.mem[upset_address][upset_bit] =
            ~sky130_sram_2kbyte_1rw1r_32x512_8.mem[upset_address][upset_bit];
          upset_flipped++;
        end
      end
    end
  end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 xbar_sram_backdoor u_backdoor (.wmask0(wmask0));
