// Reference-set assembler: reads the neighbour words of a CU, substitutes and streams the set north.
module ref_assembler #(
    parameter int REF_SETS = 1
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         fetch_valid,
    output logic         fetch_ready,
    input  logic [1:0]   fetch_depth,
    input  logic [2:0]   fetch_x8,
    input  logic [2:0]   fetch_y8,
    input  logic [4:0]   fetch_ctu_column,
    input  logic [4:0]   fetch_ctu_row,
    input  logic [7:0]   fetch_width8,
    input  logic [7:0]   fetch_height8,
    input  logic         fetch_picture_start,
    input  logic [2:0]   fetch_split_select,
    input  logic [575:0] start_state,
    input  logic [3:0]   state_words,     // start-state words read so far, coder state first
    input  logic         state_started,   // the coder state's read has been issued
    output logic         fetch_done,

    output logic         rd_valid,
    input  logic         rd_ready,
    output logic [3:0]   rd_memory,
    output logic [8:0]   rd_address,
    input  logic         rd_data_valid,
    input  logic [63:0]  rd_data,

    output logic         ref_valid,
    input  logic         ref_ready,
    output logic [127:0] ref_data,
    output logic         ref_last,
    output logic         set_sent,

    output logic         setbuf_enable,
    output logic         setbuf_write,
    output logic [5:0]   setbuf_address,
    output logic [127:0] setbuf_write_data,
    input  logic [127:0] setbuf_read_data
);

    // The queue and the SRAM addresses hold one set, and the next fetch waits for its stream_end.
    if (REF_SETS != 1) begin : g_one_set
        $error("ref_assembler holds one reference set");
    end

    // CODES

    localparam logic [3:0] LB_PIX = 4'd8;
    localparam logic [3:0] LB_MODE = 4'd9;

    localparam logic [2:0] PHASE_IDLE = 3'd0;
    localparam logic [2:0] PHASE_STATE = 3'd1;
    localparam logic [2:0] PHASE_GROUP = 3'd2;
    localparam logic [2:0] PHASE_LEAD = 3'd3;
    localparam logic [2:0] PHASE_TRAIL = 3'd4;
    localparam logic [2:0] PHASE_FLUSH = 3'd5;
    localparam logic [2:0] PHASE_DRAIN = 3'd6;

    localparam logic [1:0] PLANE_LUMA = 2'd0;
    localparam logic [1:0] PLANE_CB = 2'd1;
    localparam logic [1:0] PLANE_CR = 2'd2;
    localparam logic [1:0] PLANE_MODES = 2'd3;

    localparam logic [1:0] CORNER_LEFT = 2'd0;
    localparam logic [1:0] CORNER_ABOVE = 2'd1;
    localparam logic [1:0] CORNER_SAVED = 2'd2;
    localparam logic [1:0] CORNER_LINE = 2'd3;

    // Lane builders: HALF takes one 32-bit half into both lane halves (+1 upper half, +2 byte-reversed),
    // CORNER puts one byte (+ its index) into bytes 0 and 7 so that it serves as first and last sample.
    localparam logic [3:0] OP_IDENTITY = 4'd0;
    localparam logic [3:0] OP_REVERSE = 4'd1;
    localparam logic [3:0] OP_SWAP = 4'd2;
    localparam logic [3:0] OP_HALF = 4'd4;
    localparam logic [3:0] OP_CORNER = 4'd8;

    localparam logic [1:0] SOURCE_DATA = 2'd0;
    localparam logic [1:0] SOURCE_FILL = 2'd1;
    localparam logic [1:0] SOURCE_CORNER = 2'd2;
    localparam logic [1:0] SOURCE_ZERO = 2'd3;

    typedef struct packed {
        logic       read;
        logic       commit;
        logic       keep;           // leave the beat being assembled as it is
        logic       last;
        logic       capture_first;
        logic       capture_last;
        logic [3:0] op;
        logic [3:0] slot_enable;
        logic [7:0] slot_source;
        logic [3:0] slot_last;
    } item_t;

    // HELPERS

    function automatic logic [1:0] lowest_bit(input logic [1:0] value);
        logic [1:0] index;
        if (value[0])
            index = 2'd0;
        else if (value[1])
            index = 2'd1;
        else
            index = 2'd2;
        return index;
    endfunction

    function automatic logic z_before(input logic [2:0] a_x, input logic [2:0] a_y, input logic [2:0] b_x, input logic [2:0] b_y);
        return {a_y[2], a_x[2], a_y[1], a_x[1], a_y[0], a_x[0]} < {b_y[2], b_x[2], b_y[1], b_x[1], b_y[0], b_x[0]};
    endfunction

    function automatic logic [3:0] clamp_count(input logic [8:0] limit, input logic [8:0] start, input logic [3:0] units);
        logic [8:0] room;
        logic [3:0] count;
        room = limit - start;
        if (limit <= start)
            count = 4'd0;
        else if (room >= {5'd0, units})
            count = units;
        else
            count = room[3:0];
        return count;
    endfunction

    // Beat of a unit within its section: luma has a lane a unit, chroma a half lane a unit with
    // the corner's upper half left empty, modes a quarter beat a record.
    function automatic logic [4:0] unit_beat(input logic [1:0] plane_id, input logic [5:0] unit_id, input logic [4:0] twice);
        logic [4:0] beat;
        if (plane_id == PLANE_LUMA)
            beat = unit_id[5:1];
        else if (plane_id == PLANE_MODES)
            beat = {1'b0, unit_id[5:2]};
        else
            beat = {1'b0, 4'((unit_id + {5'd0, unit_id > {1'b0, twice}}) >> 2)};
        return beat;
    endfunction

    function automatic logic [7:0] lane_byte(input logic [3:0] op, input logic [63:0] word, input logic [2:0] index);
        logic [2:0] source;
        if (op[3])
            source = op[2:0];
        else if (op[2] & op[1])
            source = {op[0], 2'b11} - {1'b0, index[1:0]};
        else if (op[2])
            source = {op[0], index[1:0]};
        else if (op[1])
            source = index ^ 3'b100;
        else if (op[0])
            source = 3'd7 - index;
        else
            source = index;
        return (op[3] & (index != 3'd0) & (index != 3'd7)) ? 8'd0 : word[8 * source +: 8];
    endfunction

    // REQUEST

    logic [2:0]             phase;
    logic                   accept;
    logic [1:0]             depth;
    logic [3:0]             units;           // CU size in 8-sample units
    logic [2:0]             x8;
    logic [2:0]             y8;
    logic [4:0]             column;
    logic [4:0]             row;
    logic                   picture_start;
    logic [2:0]             split_select;
    logic [REF_SETS-1:0]    buffer_busy;
    logic [1:0]             buffer_depth [REF_SETS];

    assign fetch_ready = (phase == PHASE_IDLE) & ~buffer_busy[0];
    assign accept = fetch_valid & fetch_ready;

    always_ff @(posedge clk) begin
        if (accept) begin
            depth <= fetch_depth;
            units <= 4'd8 >> fetch_depth;
            x8 <= fetch_x8;
            y8 <= fetch_y8;
            column <= fetch_ctu_column;
            row <= fetch_ctu_row;
            picture_start <= fetch_picture_start;
            split_select <= fetch_split_select;
        end
    end

    // CU GEOMETRY

    logic [4:0] units2;
    logic [5:0] units4;
    logic       left_line;
    logic       above_line;
    logic [1:0] left_low;
    logic [1:0] above_low;
    logic [1:0] left_level;
    logic [1:0] above_level;
    logic [3:0] left_memory;
    logic [3:0] above_memory;
    logic [2:0] left_mask;
    logic [2:0] above_mask;
    logic [2:0] left_base;
    logic [7:0] above_base;
    logic [1:0] corner_mode;

    assign units2 = {units, 1'b0};
    assign units4 = {units, 2'b00};
    assign left_line = (x8 == 3'd0);
    assign above_line = (y8 == 3'd0);

    // Ancestor k of the CU is the one whose quadrant bit is the lowest set bit, at 2 - bit.
    assign left_low = lowest_bit(x8[1:0]);
    assign above_low = lowest_bit(y8[1:0]);
    assign left_level = 2'd2 - left_low;
    assign above_level = 2'd2 - above_low;
    assign left_memory = {1'b0, left_level, split_select[left_level]};
    assign above_memory = {1'b0, above_level, split_select[above_level]};

    // Offsets of the CU within the front it reads: the row offset in the ancestor's right
    // column, and the column offset in its bottom row or the picture column in the line buffer.
    assign left_mask = {left_low == 2'd2, left_low != 2'd0, 1'b1};
    assign above_mask = {above_low == 2'd2, above_low != 2'd0, 1'b1};
    assign left_base = left_line ? y8 : (y8 & left_mask);
    assign above_base = above_line ? {column, x8} : {5'd0, x8 & above_mask};

    always_comb begin
        if (left_line & above_line)
            corner_mode = CORNER_LINE;
        else if (left_line)
            corner_mode = CORNER_LEFT;
        else if (above_line)
            corner_mode = CORNER_ABOVE;
        else if (left_low > above_low)
            corner_mode = CORNER_LEFT;
        else if (above_low > left_low)
            corner_mode = CORNER_ABOVE;
        else
            corner_mode = CORNER_SAVED;
    end

    // AVAILABILITY

    logic [3:0] request_units;
    logic       left_ok;
    logic       above_ok;
    logic [3:0] below_y;
    logic [3:0] right_x;
    logic       below_coded;
    logic       right_coded;
    logic [3:0] below_count;
    logic [3:0] right_count;
    logic [5:0] first_next;
    logic [5:0] last_next;
    logic [5:0] first_unit;
    logic [5:0] last_unit;
    logic [5:0] last_before;
    logic       nothing;
    logic [32:0] availability;
    logic [63:0] header_lane;

    assign request_units = 4'd8 >> fetch_depth;
    assign left_ok = (fetch_x8 != 3'd0) | (fetch_ctu_column != 5'd0);
    assign above_ok = (fetch_y8 != 3'd0) | (fetch_ctu_row != 5'd0);
    assign below_y = {1'b0, fetch_y8} + request_units;
    assign right_x = {1'b0, fetch_x8} + request_units;
    assign below_coded = left_ok & ~below_y[3] & ((fetch_x8 == 3'd0) | z_before(fetch_x8 - 3'd1, below_y[2:0], fetch_x8, fetch_y8));
    assign right_coded = above_ok & ((fetch_y8 == 3'd0) | (~right_x[3] & z_before(right_x[2:0], fetch_y8 - 3'd1, fetch_x8, fetch_y8)));
    assign below_count = below_coded ? clamp_count({1'b0, fetch_height8}, {1'b0, fetch_ctu_row, 3'b000} + {5'd0, below_y}, request_units) : 4'd0;
    assign right_count = right_coded ? clamp_count({1'b0, fetch_width8}, {1'b0, fetch_ctu_column, 3'b000} + {5'd0, right_x}, request_units) : 4'd0;

    // Available units always form one run in scan order, from first_unit to last_unit. The run
    // is taken with the request, in time for the header beat, and its section beats one edge
    // later, in time for the first group.
    assign first_next = left_ok ? {2'd0, request_units - below_count} : {1'b0, request_units, 1'b1};
    assign last_next = above_ok ? {1'b0, request_units, 1'b0} + {2'd0, request_units} + {2'd0, right_count}
                                : {1'b0, request_units, 1'b0} - 6'd1;

    always_ff @(posedge clk) begin
        if (accept) begin
            first_unit <= first_next;
            last_unit <= last_next;
            last_before <= last_next - 6'd1;
            nothing <= ~left_ok & ~above_ok;
        end
    end

    assign availability = nothing ? 33'd0 : ({33{1'b1}} << first_unit) & ({33{1'b1}} >> (6'd32 - last_unit));

    assign header_lane = {12'd0, availability, picture_start, row, column, y8, x8, depth};

    // WALKER

    logic [1:0] plane;
    logic [5:0] unit;
    logic [4:0] fill_beat;
    logic       lead_pending;
    logic       flush_pending;
    logic       walker_emit;
    logic       walker_advance;
    logic       issue_accept;
    logic [4:0] plane_last;
    logic [4:0] first_beat;
    logic [4:0] last_beat;
    logic       plane_trail;
    logic       plane_entry;
    logic [1:0] entry_plane;
    logic [4:0] entry_first_beat;
    logic       first_past_corner;
    logic       last_past_corner;
    logic [5:0] first_position;
    logic [5:0] last_position;
    logic       past_corner;

    // Section figures, registered to keep them out of the walker's loop. They follow the run,
    // which changes only with a request.
    logic [4:0] section_first_beat [4];
    logic [4:0] section_last_beat [4];
    logic [3:0] section_trail;

    for (genvar section = 0; section < 4; section++) begin : g_section
        always_ff @(posedge clk) begin
            section_first_beat[section] <= unit_beat(2'(section), first_unit, units2);
            section_last_beat[section] <= unit_beat(2'(section), last_unit, units2);
            section_trail[section] <= unit_beat(2'(section), last_unit, units2) != ((section == 0) ? units2 : {1'b0, units});
        end
    end

    assign entry_plane = (phase == PHASE_STATE) ? PLANE_LUMA : plane + 2'd1;
    assign entry_first_beat = (phase == PHASE_STATE) ? first_unit[5:1] : section_first_beat[entry_plane];
    assign first_beat = section_first_beat[plane];
    assign last_beat = section_last_beat[plane];
    assign plane_last = (plane == PLANE_LUMA) ? units2 : {1'b0, units};
    assign plane_trail = section_trail[plane];
    assign first_past_corner = first_unit > {1'b0, units2};
    assign last_past_corner = last_unit > {1'b0, units2};
    assign first_position = first_unit + {5'd0, first_past_corner & (plane[0] ^ plane[1])};
    assign last_position = last_unit + {5'd0, last_past_corner & (plane[0] ^ plane[1])};

    // Read group at the walker's unit
    logic       unit_left;
    logic       unit_corner;
    logic       unit_above;
    logic       use_left;
    logic       use_above;
    logic [2:0] left_offset;
    logic [7:0] above_offset;
    logic       next_available;
    logic       chroma_pair;
    logic       modes_pair;
    logic       pair;
    logic [5:0] next_unit;
    logic [4:0] group_beat;
    logic       beat_change;
    logic       group_end;
    logic       group_commit;
    logic [3:0] group_mask;
    logic [5:0] chroma_position;
    logic [3:0] group_memory;
    logic [8:0] group_address;
    logic [3:0] group_op;

    assign unit_corner = unit == {1'b0, units2};
    assign unit_above = past_corner;
    assign unit_left = ~past_corner & ~unit_corner;
    assign use_left = unit_left | (unit_corner & (corner_mode == CORNER_LEFT));
    assign use_above = unit_above | (unit_corner & (corner_mode == CORNER_ABOVE));
    assign left_offset = left_base + units2[2:0] - 3'd1 - unit[2:0];
    assign above_offset = above_base + {2'd0, unit} - {3'd0, units2} - 8'd1;

    // Two units share a read when one word holds both and they share a lane (modes: a beat).
    assign next_available = unit != last_unit;
    assign chroma_pair = next_available & ((unit_left & ~unit[0] & ~left_base[0]) | (unit_above & unit[0] & ~above_base[0]));
    assign modes_pair = next_available & ((unit_left & ~left_line & ~unit[0] & ~left_base[0]) | (unit_above & ~above_line & unit[0] & ~above_base[0] & (unit[1:0] != 2'b11)));

    always_comb begin
        case (plane)
            PLANE_CB, PLANE_CR:
                pair = chroma_pair;
            PLANE_MODES:
                pair = modes_pair;
            default:
                pair = 1'b0;
        endcase
    end

    assign next_unit = pair ? unit + 6'd2 : unit + 6'd1;
    assign chroma_position = unit + {5'd0, past_corner};

    always_comb begin
        case (plane)
            PLANE_LUMA:
                group_beat = unit[5:1];
            PLANE_MODES:
                group_beat = {1'b0, unit[5:2]};
            default:
                group_beat = {1'b0, chroma_position[5:2]};
        endcase
    end

    assign group_end = pair ? (unit == last_before) : (unit == last_unit);
    assign group_commit = group_end | beat_change;

    always_comb begin
        case (plane)
            PLANE_LUMA:
                group_mask = unit_corner ? 4'b0001 : (unit[0] ? 4'b1100 : 4'b0011);
            PLANE_MODES:
                group_mask = (pair ? 4'b0011 : 4'b0001) << unit[1:0];
            default:
                group_mask = (pair ? 4'b0011 : 4'b0001) << chroma_position[1:0];
        endcase
    end

    // The next group starts a new beat when this one reaches the beat's last slot; a chroma
    // corner also skips the empty upper half of its lane.
    always_comb begin
        case (plane)
            PLANE_LUMA:
                beat_change = unit[0];
            PLANE_MODES:
                beat_change = ({1'b0, unit[1:0]} + {2'd0, pair}) == 3'd3;
            default:
                beat_change = ({1'b0, chroma_position[1:0]} + {2'd0, pair} + {2'd0, unit_corner}) >= 3'd3;
        endcase
    end

    always_comb begin
        group_memory = left_memory;
        group_address = 9'd49;
        group_op = OP_HALF + 4'd1;
        case (plane)
            PLANE_LUMA: begin
                group_op = OP_CORNER;
                if (use_left) begin
                    group_memory = left_line ? LB_PIX : left_memory;
                    group_address = (left_line ? 9'd480 : 9'd8) + {6'd0, left_offset};
                    group_op = unit_corner ? OP_CORNER + 4'd7 : OP_REVERSE;
                end else if (use_above) begin
                    group_memory = above_line ? LB_PIX : above_memory;
                    group_address = {1'b0, above_offset};
                    group_op = unit_corner ? OP_CORNER + 4'd7 : OP_IDENTITY;
                end else if (corner_mode == CORNER_LINE) begin
                    group_memory = LB_PIX;
                    group_address = 9'd496;
                end
            end
            PLANE_MODES: begin
                if (use_left) begin
                    group_memory = left_line ? LB_MODE : left_memory;
                    group_address = left_line ? 9'd240 + {6'd0, left_offset} : 9'd36 + {7'd0, left_offset[2:1]};
                    group_op = pair ? OP_SWAP : OP_HALF + {3'd0, ~left_line & left_offset[0]};
                end else if (use_above) begin
                    group_memory = above_line ? LB_MODE : above_memory;
                    group_address = above_line ? {1'b0, above_offset} : 9'd32 + {2'd0, above_offset[7:1]};
                    group_op = pair ? OP_SWAP : OP_HALF + {3'd0, ~above_line & above_offset[0]};
                end else if (corner_mode == CORNER_LINE) begin
                    group_memory = LB_MODE;
                    group_address = 9'd266;
                    group_op = OP_HALF;
                end
            end
            default: begin
                group_op = (plane == PLANE_CB) ? OP_CORNER + 4'd1 : OP_CORNER + 4'd2;
                if (use_left) begin
                    group_memory = left_line ? LB_PIX : left_memory;
                    if (plane == PLANE_CB)
                        group_address = (left_line ? 9'd488 : 9'd20) + {7'd0, left_offset[2:1]};
                    else
                        group_address = (left_line ? 9'd492 : 9'd28) + {7'd0, left_offset[2:1]};
                    if (unit_corner)
                        group_op = OP_CORNER + {1'b0, left_offset[0], 2'b11};
                    else
                        group_op = pair ? OP_REVERSE : OP_HALF + 4'd2 + {3'd0, left_offset[0]};
                end else if (use_above) begin
                    group_memory = above_line ? LB_PIX : above_memory;
                    if (plane == PLANE_CB)
                        group_address = (above_line ? 9'd240 : 9'd16) + {2'd0, above_offset[7:1]};
                    else
                        group_address = (above_line ? 9'd360 : 9'd24) + {2'd0, above_offset[7:1]};
                    if (unit_corner)
                        group_op = OP_CORNER + {1'b0, above_offset[0], 2'b11};
                    else
                        group_op = pair ? OP_IDENTITY : OP_HALF + {3'd0, above_offset[0]};
                end else if (corner_mode == CORNER_LINE) begin
                    group_memory = LB_PIX;
                    group_address = 9'd496;
                end
            end
        endcase
    end

    // Slot patterns
    logic [4:0] class_beat;
    logic [3:0] slot_zero;
    logic [3:0] slot_corner;
    logic [3:0] slot_available;
    logic [3:0] slot_leading;

    assign class_beat = (phase == PHASE_GROUP) ? group_beat : fill_beat;

    // Positions count lanes in luma and quarter beats in chroma and modes.
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot_class
        logic [6:0] position;

        always_comb begin
            case (plane)
                PLANE_LUMA: begin
                    position = {1'b0, class_beat, 1'(slot >> 1)};
                    slot_zero[slot] = ((position == {2'd0, units2}) & 1'(slot & 1)) | (position > {1'b0, units4});
                    slot_corner[slot] = (position == {2'd0, units2}) & ~1'(slot & 1);
                end
                PLANE_MODES: begin
                    position = {class_beat, 2'(slot)};
                    slot_zero[slot] = position > {1'b0, units4};
                    slot_corner[slot] = 1'b0;
                end
                default: begin
                    position = {class_beat, 2'(slot)};
                    slot_zero[slot] = (position == {2'd0, units2} + 7'd1) | (position > {1'b0, units4} + 7'd1);
                    slot_corner[slot] = position == {2'd0, units2};
                end
            endcase
            slot_available[slot] = ~nothing & (position >= {1'b0, first_position}) & (position <= {1'b0, last_position});
            slot_leading[slot] = ~nothing & (position < {1'b0, first_position});
        end
    end

    // Item and walker steps
    item_t      item;
    logic [3:0] item_memory;
    logic [8:0] item_address;
    logic [2:0] phase_next;
    logic [1:0] plane_next;
    logic [5:0] unit_next;
    logic [4:0] fill_next;
    logic       lead_next;
    logic       flush_next;
    logic       state_end;
    logic       plane_finish;
    logic       header_ready;
    logic       set_end;

    always_comb begin
        item = '0;
        item_memory = group_memory;
        item_address = group_address;
        state_end = 1'b0;
        plane_finish = 1'b0;
        plane_entry = 1'b0;
        phase_next = phase;
        plane_next = plane;
        unit_next = unit;
        fill_next = fill_beat;
        lead_next = lead_pending;
        flush_next = flush_pending;

        case (phase)
            PHASE_STATE: begin
                // No item. The walker starts once the coder state's read is under
                // way, which brings it back ahead of the first item.
                state_end = picture_start | state_started;
            end

            PHASE_GROUP: begin
                // The first group of a sample plane holds its beat back until the leading
                // fill beats, which need its first sample, have been written.
                item.read = 1'b1;
                item_memory = group_memory;
                item_address = group_address;
                item.op = group_op;
                item.commit = group_commit & ~lead_pending;
                item.capture_first = unit == first_unit;
                item.capture_last = group_end;
                item.last = (plane == PLANE_MODES) & group_end & ~plane_trail;
                for (int slot = 0; slot < 4; slot++) begin
                    if (group_mask[slot]) begin
                        item.slot_enable[slot] = 1'b1;
                        item.slot_source[2 * slot +: 2] = SOURCE_DATA;
                    end else begin
                        item.slot_enable[slot] = group_commit & (slot_zero[slot] | ~slot_available[slot]);
                        if (slot_zero[slot] | (plane == PLANE_MODES))
                            item.slot_source[2 * slot +: 2] = SOURCE_ZERO;
                        else if (slot_corner[slot])
                            item.slot_source[2 * slot +: 2] = SOURCE_CORNER;
                        else
                            item.slot_source[2 * slot +: 2] = SOURCE_FILL;
                        item.slot_last[slot] = ~slot_leading[slot];
                    end
                end
                unit_next = next_unit;
                if (lead_pending) begin
                    phase_next = PHASE_LEAD;
                    fill_next = 5'd0;
                    lead_next = 1'b0;
                    flush_next = group_commit;
                end else if (group_end) begin
                    fill_next = last_beat + 5'd1;
                    if (plane_trail)
                        phase_next = PHASE_TRAIL;
                    else
                        plane_finish = 1'b1;
                end
            end

            PHASE_LEAD, PHASE_TRAIL: begin
                item.commit = 1'b1;
                item.keep = 1'b1;
                item.slot_enable = 4'b1111;
                for (int slot = 0; slot < 4; slot++) begin
                    if (slot_zero[slot] | (plane == PLANE_MODES))
                        item.slot_source[2 * slot +: 2] = SOURCE_ZERO;
                    else if (slot_corner[slot])
                        item.slot_source[2 * slot +: 2] = SOURCE_CORNER;
                    else
                        item.slot_source[2 * slot +: 2] = SOURCE_FILL;
                    item.slot_last[slot] = ~slot_leading[slot];
                end
                fill_next = fill_beat + 5'd1;
                if (phase == PHASE_LEAD) begin
                    if (fill_beat == first_beat - 5'd1)
                        phase_next = flush_pending ? PHASE_FLUSH : PHASE_GROUP;
                end else begin
                    item.last = (plane == PLANE_MODES) & (fill_beat == plane_last);
                    if (fill_beat == plane_last)
                        plane_finish = 1'b1;
                end
            end

            PHASE_FLUSH: begin
                item.commit = 1'b1;
                flush_next = 1'b0;
                fill_next = last_beat + 5'd1;
                if (unit <= last_unit)
                    phase_next = PHASE_GROUP;
                else if (plane_trail)
                    phase_next = PHASE_TRAIL;
                else
                    plane_finish = 1'b1;
            end

            default: begin
            end
        endcase

        // Next section: modes write their leading zeros first, sample planes after the first
        // sample is known.
        plane_entry = state_end | (plane_finish & (plane != PLANE_MODES));
        if (plane_entry) begin
            plane_next = entry_plane;
            unit_next = first_unit;
            fill_next = 5'd0;
            lead_next = ~nothing & (entry_plane != PLANE_MODES) & (entry_first_beat != 5'd0);
            flush_next = 1'b0;
            if (nothing)
                phase_next = PHASE_TRAIL;
            else if ((entry_plane == PLANE_MODES) & (entry_first_beat != 5'd0))
                phase_next = PHASE_LEAD;
            else
                phase_next = PHASE_GROUP;
        end else if (plane_finish) begin
            phase_next = PHASE_DRAIN;
        end
    end

    // ISSUE REGISTER

    logic       issue_valid;
    item_t      issue_item;
    logic [3:0] issue_memory;
    logic [8:0] issue_address;
    logic       issue_fire;
    logic       write_valid;
    item_t      write_item;

    assign walker_emit = (phase != PHASE_IDLE) & (phase != PHASE_STATE) & (phase != PHASE_DRAIN);
    assign issue_fire = issue_valid & (~issue_item.read | rd_ready);
    assign issue_accept = ~issue_valid | issue_fire;
    assign walker_advance = (walker_emit | ((phase == PHASE_STATE) & state_end)) & issue_accept;

    assign rd_valid = issue_valid & issue_item.read;
    assign rd_memory = issue_memory;
    assign rd_address = issue_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            issue_valid <= 1'b0;
        end else begin
            if (accept)
                phase <= PHASE_STATE;
            else if (walker_advance)
                phase <= phase_next;
            else if ((phase == PHASE_DRAIN) & set_end)
                phase <= PHASE_IDLE;
            if (issue_accept)
                issue_valid <= walker_emit;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            unit <= 6'd0;
        end else if (walker_advance) begin
            plane <= plane_next;
            unit <= unit_next;
            if (plane_entry)
                past_corner <= first_past_corner;
            else if (phase == PHASE_GROUP)
                past_corner <= past_corner | unit_corner;
            fill_beat <= fill_next;
            lead_pending <= lead_next;
            flush_pending <= flush_next;
        end
        if (walker_advance & walker_emit) begin
            issue_item <= item;
            issue_memory <= item_memory;
            issue_address <= item_address;
        end
    end

    // READ RETURN PIPELINE

    // Items move in step with the read port: the data of a read granted at edge e is valid
    // after edge e + 2, when its item reaches the last stage.
    logic [2:0] stage_valid;
    item_t      stage_item [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage_valid <= 3'd0;
        else
            stage_valid <= {stage_valid[1:0], issue_fire};
    end

    always_ff @(posedge clk) begin
        stage_item[0] <= issue_item;
        stage_item[1] <= stage_item[0];
        stage_item[2] <= stage_item[1];
    end

    assign write_valid = stage_valid[2];
    assign write_item = stage_item[2];

    // verilator lint_off SYNCASYNCNET
    read_return_in_step: assert property (@(posedge clk) disable iff (!rst_n) rd_data_valid == (write_valid & write_item.read));
    // verilator lint_on SYNCASYNCNET

    // WRITE STAGE

    logic [63:0]  lane;
    logic [7:0]   fill_first;
    logic [7:0]   fill_last;
    logic [7:0]   first_now;
    logic [7:0]   last_now;
    logic [31:0]  staging [4];
    logic [127:0] commit_data;
    logic         commit_now;
    logic         header_pending;
    logic         header_write;

    // Header beat with the coder state, before the first item arrives
    assign header_ready = picture_start | (state_words != 4'd0);
    assign header_write = header_pending & header_ready;
    assign set_end = write_valid & write_item.last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            header_pending <= 1'b0;
        else if (accept)
            header_pending <= 1'b1;
        else if (header_write)
            header_pending <= 1'b0;
    end

    // verilator lint_off SYNCASYNCNET
    header_before_items: assert property (@(posedge clk) disable iff (!rst_n) !(header_pending & write_valid));
    // verilator lint_on SYNCASYNCNET

    for (genvar index = 0; index < 8; index++) begin : g_lane
        assign lane[8 * index +: 8] = lane_byte(write_item.op, rd_data, 3'(index));
    end

    always_comb begin
        if (nothing)
            first_now = 8'h80;
        else if (write_item.capture_first)
            first_now = lane[7:0];
        else
            first_now = fill_first;
        if (nothing)
            last_now = 8'h80;
        else if (write_item.capture_last)
            last_now = lane[63:56];
        else
            last_now = fill_last;
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot_data
        logic [7:0]  fill_byte;
        logic [31:0] data;

        assign fill_byte = write_item.slot_last[slot] ? last_now : first_now;

        always_comb begin
            case (write_item.slot_source[2 * slot +: 2])
                SOURCE_DATA:
                    data = lane[32 * (slot & 1) +: 32];
                SOURCE_FILL:
                    data = {4{fill_byte}};
                SOURCE_CORNER:
                    data = {24'd0, fill_byte};
                default:
                    data = 32'd0;
            endcase
            // At the picture start the engines set up their own state, and the set carries zeros.
            if (header_write)
                data = (slot < 2) ? header_lane[32 * (slot & 1) +: 32] : (picture_start ? 32'd0 : start_state[512 + 32 * (slot - 2) +: 32]);
        end

        assign commit_data[32 * slot +: 32] = (header_write | write_item.slot_enable[slot]) ? data : staging[slot];

        always_ff @(posedge clk) begin
            if ((write_valid & ~write_item.keep) | header_write)
                staging[slot] <= commit_data[32 * slot +: 32];
        end
    end

    always_ff @(posedge clk) begin
        if (write_valid & write_item.capture_first)
            fill_first <= lane[7:0];
        if (write_valid & write_item.capture_last)
            fill_last <= lane[63:56];
    end

    assign commit_now = (write_valid & write_item.commit) | header_write;

    // HEAD QUEUE AND STREAM

    // The set's beats enter the head queue in order, and those that overflow it wait in the
    // set-buffer SRAMs. The four context beats that follow the header are sent from the start
    // state, which no load changes until the set has left, so they go out while the sections are
    // still being read.
    logic [5:0]   stream_beat;
    logic [5:0]   commit_beat;      // beats committed into the set so far
    logic         set_zero;         // set at a picture start
    logic [5:0]   set_last;
    logic         in_context;
    logic [1:0]   context_beat;
    logic         context_ready;
    logic [127:0] context_data;
    logic         head_valid;
    logic [127:0] head_data;
    logic         stream_take;
    logic         queue_take;
    logic         stream_end;

    function automatic logic [5:0] last_beat_of(input logic [1:0] set_depth);
        logic [5:0] beat;
        case (set_depth)
            2'd0:
                beat = 6'd48;
            2'd1:
                beat = 6'd28;
            2'd2:
                beat = 6'd18;
            default:
                beat = 6'd13;
        endcase
        return beat;
    endfunction

    head_queue u_queue (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .commit          (commit_now),
        .commit_beat     (commit_beat),
        .commit_data     (commit_data),
        .take            (queue_take),
        .head_valid      (head_valid),
        .head_data       (head_data),
        .sram_enable     (setbuf_enable),
        .sram_write      (setbuf_write),
        .sram_address    (setbuf_address),
        .sram_write_data (setbuf_write_data),
        .sram_read_data  (setbuf_read_data)
    );

    assign set_last = last_beat_of(buffer_depth[0]);

    // Context beat k needs start-state words 40 + 2k and 41 + 2k, which arrive after the coder state.
    assign in_context = (stream_beat != 6'd0) & (stream_beat < 6'd5);
    assign context_beat = 2'(stream_beat - 6'd1);
    assign context_ready = set_zero | (state_words >= {1'b0, context_beat, 1'b1} + 4'd2);
    assign context_data = set_zero ? 128'd0 : start_state[128 * context_beat +: 128];

    assign ref_valid = in_context ? context_ready : head_valid;
    assign ref_data = in_context ? context_data : head_data;
    assign ref_last = stream_beat == set_last;
    assign stream_take = ref_valid & ref_ready;
    assign queue_take = stream_take & ~in_context;
    assign stream_end = stream_take & ref_last;

    always_ff @(posedge clk) begin
        if (accept) begin
            buffer_depth[0] <= fetch_depth;
            set_zero <= fetch_picture_start;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_busy <= '0;
            commit_beat <= 6'd0;
            stream_beat <= 6'd0;
            fetch_done <= 1'b0;
            set_sent <= 1'b0;
        end else begin
            if (accept)
                buffer_busy[0] <= 1'b1;
            else if (stream_end)
                buffer_busy[0] <= 1'b0;

            if (stream_end)
                commit_beat <= 6'd0;
            else if (commit_now)
                commit_beat <= commit_beat + 6'd1;

            if (stream_end)
                stream_beat <= 6'd0;
            else if (stream_take)
                stream_beat <= stream_beat + 6'd1;

            fetch_done <= set_end;
            set_sent <= stream_end;
        end
    end

endmodule
