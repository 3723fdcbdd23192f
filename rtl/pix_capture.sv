module pix_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_frame_start,
  output logic [19:0] cap_data,
  output logic        cap_valid,
  output logic        cap_start
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_start <= 1'b0;
    end else begin
      cap_valid <= pix_valid;
      cap_start <= pix_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    cap_data <= pix_data;
  end

endmodule
