// One reference-set buffer: a 45-beat shift register, clock-gated in groups by set size.
module set_buffer (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         shift,
    input  logic [1:0]   depth,
    input  logic         read_final,
    input  logic [2:0]   read_tap,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    // A set of L beats, less the four context beats that are sent from the start state, enters at
    // beat 0. It is read at its last beat once complete, or at one of the first eight beats while
    // it streams as it is written, so only the groups below its length shift. Group boundaries
    // are the buffered lengths 10, 15, 25 and 45.
    localparam int GROUPS = 4;
    localparam int GROUP_FIRST [GROUPS] = '{0, 10, 15, 25};
    localparam int GROUP_LAST [GROUPS] = '{9, 14, 24, 44};

    logic [127:0] beat_data [45];
    logic [127:0] beat_input [45];
    logic [GROUPS-1:0] group_enable;

    assign beat_input[0] = write_data;
    for (genvar beat = 1; beat < 45; beat++) begin : g_chain
        assign beat_input[beat] = beat_data[beat - 1];
    end

    assign group_enable[0] = shift;
    assign group_enable[1] = shift & (depth != 2'd3);
    assign group_enable[2] = shift & (depth < 2'd2);
    assign group_enable[3] = shift & (depth == 2'd0);

    // BEAT GROUPS
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        localparam int FIRST = GROUP_FIRST[group];
        localparam int COUNT = GROUP_LAST[group] - FIRST + 1;

        logic         group_clock;
        logic [127:0] data_q [COUNT];

        clock_gate u_gate (
            .clk         (clk),
            .enable      (group_enable[group]),
            .test_enable (scan_en),
            .gated_clk   (group_clock)
        );

        always_ff @(posedge group_clock) begin
            for (int beat = 0; beat < COUNT; beat++)
                data_q[beat] <= beat_input[FIRST + beat];
        end

        for (genvar beat = 0; beat < COUNT; beat++) begin : g_beat
            assign beat_data[FIRST + beat] = data_q[beat];
        end
    end

    // READ TAPS
    always_comb begin
        if (!read_final)
            read_data = beat_data[read_tap];
        else
            case (depth)
                2'd0:
                    read_data = beat_data[44];
                2'd1:
                    read_data = beat_data[24];
                2'd2:
                    read_data = beat_data[14];
                default:
                    read_data = beat_data[9];
            endcase
    end

endmodule
