module spi_slave (
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        word_rst_n,
  input  logic        spi_enable,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  output logic        wr_toggle,
  output logic [6:0]  wr_addr,
  output logic [15:0] wr_data,
  output logic        rd_toggle,
  output logic [6:0]  rd_addr,
  input  logic [15:0] rd_hold
);

  logic [5:0]  edge_count;
  logic [14:0] shift_in;
  logic        read_cmd;
  logic [6:0]  cmd_addr;
  logic [15:0] shift_out;

  // shift logic, reset while spi_cs_n is high
  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      edge_count <= 6'd0;
      shift_in <= 15'd0;
      read_cmd <= 1'b0;
      cmd_addr <= 7'd0;
      shift_out <= 16'd0;
    end else begin
      // no edge is counted, so nothing is decoded, until the select has been high since rst_n
      if (spi_enable && edge_count != 6'd32) begin
        edge_count <= edge_count + 6'd1;
      end

      shift_in <= {shift_in[13:0], spi_mosi};

      if (edge_count == 6'd7) begin
        read_cmd <= shift_in[6];
        cmd_addr <= {shift_in[5:0], spi_mosi};
      end

      // hold register sampled once, at edge 16
      if (edge_count == 6'd15 && read_cmd) begin
        shift_out <= rd_hold;
      end else if (edge_count >= 6'd16 && edge_count != 6'd32) begin
        shift_out <= {shift_out[14:0], 1'b0};
      end
    end
  end

  assign spi_miso = shift_out[15];
  assign spi_miso_en = ~spi_cs_n;

  // received word and requests, kept across spi_cs_n
  always_ff @(posedge spi_clk or negedge word_rst_n) begin
    if (!word_rst_n) begin
      rd_toggle <= 1'b0;
      rd_addr <= 7'd0;
      wr_toggle <= 1'b0;
      wr_addr <= 7'd0;
      wr_data <= 16'd0;
    end else begin
      if (edge_count == 6'd7 && shift_in[6]) begin
        rd_addr <= {shift_in[5:0], spi_mosi};
        rd_toggle <= ~rd_toggle;
      end

      if (edge_count == 6'd23 && !read_cmd) begin
        wr_addr <= cmd_addr;
        wr_data <= {shift_in, spi_mosi};
        wr_toggle <= ~wr_toggle;
      end
    end
  end

endmodule
