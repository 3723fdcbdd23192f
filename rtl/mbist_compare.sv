module mbist_compare #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             cmp_en,
  input  logic [1:0]       exp_pattern,
  input  logic             invert,
  input  logic [WIDTH-1:0] rdata,
  output logic             fail
);

  logic [1:0]       pattern;
  logic [WIDTH-1:0] expected;

  assign pattern = exp_pattern ^ {invert, invert};
  assign expected = {(WIDTH / 2){pattern}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (start) begin
      fail <= 1'b0;
    end else if (cmp_en && rdata != expected) begin
      fail <= 1'b1;
    end
  end

endmodule
