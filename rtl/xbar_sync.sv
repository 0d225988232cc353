module xbar_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      q <= 1'b0;
    end else begin
      first <= d;
      q <= first;
    end
  end

endmodule
