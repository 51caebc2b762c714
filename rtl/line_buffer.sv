// Write-back of the CTU's border into the line buffer, after its first word and the corner save.
module line_buffer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       writeback_start,
  input  logic [4:0] ctu_column,
  input  logic [5:0] skip_word,           // written ahead of the corner save
  output logic       move_valid,
  input  logic       move_ready,
  output logic       move_raw,
  output logic [3:0] move_source_memory,
  output logic [8:0] move_source_address,
  output logic [5:0] move_word,
  output logic [2:0] move_byte,
  output logic [1:0] move_length,
  output logic [3:0] move_dest_memory,
  output logic [8:0] move_dest_address,
  output logic [2:0] move_dest_byte,
  output logic       move_last
);

  localparam logic [3:0] PIXEL = 4'd8;
  localparam logic [3:0] MODE  = 4'd9;

  localparam logic [1:0] LENGTH_BYTE = 2'd0;
  localparam logic [1:0] LENGTH_HALF = 2'd1;
  localparam logic [1:0] LENGTH_FULL = 2'd2;

  // LINE-BUFFER MAP
  localparam logic [8:0] CB_ABOVE     = 9'd240;
  localparam logic [8:0] CR_ABOVE     = 9'd360;
  localparam logic [8:0] LUMA_LEFT    = 9'd480;
  localparam logic [8:0] CB_LEFT      = 9'd488;
  localparam logic [8:0] CR_LEFT      = 9'd492;
  localparam logic [8:0] PIXEL_CORNER = 9'd496;
  localparam logic [8:0] MODE_LEFT    = 9'd240;
  localparam logic [8:0] MODE_CORNER  = 9'd266;

  logic       active_q;
  logic       corner_q;
  logic [1:0] part_q;
  logic [5:0] word_q;
  logic       half_q;

  logic [5:0] after_word;
  logic [8:0] luma_column;
  logic [8:0] chroma_column;
  logic [8:0] mode_column;
  logic [2:0] index;
  logic       paired;

  assign luma_column = {1'b0, ctu_column, 3'b000};
  assign chroma_column = {2'b00, ctu_column, 2'b00};
  assign mode_column = {1'b0, ctu_column, 3'b000};
  assign index = word_q[2:0];
  assign paired = word_q >= 6'd32;
  assign after_word = word_q + 6'd1 == skip_word ? word_q + 6'd2 : word_q + 6'd1;

  // The samples and the mode record above the CTU's last column are saved
  // before the write-back overwrites them, because the next CTU needs them
  // as its above-left corner. The merge writes the first luma word (0 or 4)
  // ahead of the save, which it never covers.
  always_comb begin
    move_raw = corner_q;
    move_source_memory = PIXEL;
    move_source_address = '0;
    move_word = word_q;
    move_byte = {half_q, 2'b00};
    move_length = paired ? LENGTH_HALF : LENGTH_FULL;
    move_dest_memory = paired ? MODE : PIXEL;
    move_dest_address = '0;
    move_dest_byte = 3'd0;
    if (corner_q) begin
      move_byte = 3'd7;
      move_length = LENGTH_BYTE;
      move_dest_memory = PIXEL;
      move_dest_address = PIXEL_CORNER;
      move_dest_byte = 3'(part_q);
      case (part_q)
        2'd0: begin
          move_source_address = luma_column + 9'd7;
        end
        2'd1: begin
          move_source_address = CB_ABOVE + chroma_column + 9'd3;
        end
        2'd2: begin
          move_source_address = CR_ABOVE + chroma_column + 9'd3;
        end
        default: begin
          move_source_memory = MODE;
          move_source_address = mode_column + 9'd7;
          move_byte = 3'd0;
          move_length = LENGTH_HALF;
          move_dest_memory = MODE;
          move_dest_address = MODE_CORNER;
          move_dest_byte = 3'd0;
        end
      endcase
    end else begin
      case (word_q[5:2])
        4'd0, 4'd1: move_dest_address = luma_column + 9'(index);
        4'd2, 4'd3: move_dest_address = LUMA_LEFT + 9'(index);
        4'd4: move_dest_address = CB_ABOVE + chroma_column + 9'(index[1:0]);
        4'd5: move_dest_address = CB_LEFT + 9'(index[1:0]);
        4'd6: move_dest_address = CR_ABOVE + chroma_column + 9'(index[1:0]);
        4'd7: move_dest_address = CR_LEFT + 9'(index[1:0]);
        4'd8: move_dest_address = mode_column + 9'({index[1:0], half_q});
        default: move_dest_address = MODE_LEFT + 9'({index[1:0], half_q});
      endcase
    end
  end

  assign move_valid = active_q;
  assign move_last = !corner_q && word_q == 6'd39 && half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      corner_q <= 1'b0;
      part_q <= '0;
      word_q <= '0;
      half_q <= 1'b0;
    end else if (writeback_start) begin
      active_q <= 1'b1;
      corner_q <= 1'b1;
      part_q <= '0;
      word_q <= skip_word == 6'd0 ? 6'd1 : 6'd0;
      half_q <= 1'b0;
    end else if (active_q && move_ready) begin
      if (corner_q) begin
        part_q <= part_q + 2'd1;
        corner_q <= part_q != 2'd3;
      end else if (paired && !half_q) begin
        half_q <= 1'b1;
      end else begin
        half_q <= 1'b0;
        word_q <= after_word;
        active_q <= !move_last;
      end
    end
  end

endmodule
