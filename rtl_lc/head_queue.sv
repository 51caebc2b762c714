// Ordered head queue of the streaming reference set, with its overflow kept in the set-buffer SRAMs.
module head_queue (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         commit,
    input  logic [5:0]   commit_beat,    // beat number in the set, header first
    input  logic [127:0] commit_data,
    input  logic         take,
    output logic         head_valid,
    output logic [127:0] head_data,

    output logic         sram_enable,
    output logic         sram_write,
    output logic [5:0]   sram_address,
    output logic [127:0] sram_write_data,
    input  logic [127:0] sram_read_data
);

    localparam int SLOTS = 8;

    logic [127:0]     slot_data [SLOTS];
    logic [SLOTS-1:0] slot_full;
    logic [2:0]       head;
    logic [2:0]       tail;
    logic [3:0]       assigned;          // slots full or reserved
    logic [5:0]       read_beat;         // next spilled beat to read
    logic [5:0]       spill_end;         // one past the last spilled beat
    logic             spilled;
    logic             room;
    logic             to_queue;
    logic             spill;
    logic             grant;
    logic             assign_slot;
    logic             read_q;
    logic [2:0]       read_slot_q;
    logic             return_q;
    logic [2:0]       return_slot_q;

    // ARBITRATION
    // Once a beat has spilled, later commits spill behind it until every spilled beat has its
    // slot, so that no beat passes an earlier one. A commit always wins the port.
    assign head_valid = slot_full[head];
    assign head_data = slot_data[head];
    assign room = (assigned != 4'(SLOTS)) | take;
    assign spilled = read_beat != spill_end;
    assign to_queue = commit & ~spilled & room;
    assign spill = commit & ~to_queue;
    assign grant = spilled & ~commit & room;
    assign assign_slot = to_queue | grant;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 3'd0;
            tail <= 3'd0;
            assigned <= 4'd0;
            read_beat <= 6'd0;
            spill_end <= 6'd0;
        end else begin
            head <= head + {2'd0, take};
            tail <= tail + {2'd0, assign_slot};
            assigned <= assigned + {3'd0, assign_slot} - {3'd0, take};
            if (spill) begin
                spill_end <= commit_beat + 6'd1;
                if (!spilled)
                    read_beat <= commit_beat;
            end else if (grant) begin
                read_beat <= read_beat + 6'd1;
            end
        end
    end

    // SLOTS
    // A slot is written by the commit that gets it, or by the read data of the read that reserved it.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        logic         load_commit;
        logic         load_return;
        logic         slot_clock;
        logic [127:0] data_q;

        assign load_commit = to_queue & (tail == 3'(slot));
        assign load_return = return_q & (return_slot_q == 3'(slot));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load_commit | load_return),
            .test_enable (scan_en),
            .gated_clk   (slot_clock)
        );

        always_ff @(posedge slot_clock)
            data_q <= load_return ? sram_read_data : commit_data;

        assign slot_data[slot] = data_q;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n)
                slot_full[slot] <= 1'b0;
            else if (load_commit | load_return)
                slot_full[slot] <= 1'b1;
            else if (take & (head == 3'(slot)))
                slot_full[slot] <= 1'b0;
        end
    end

    // SRAM PORT
    // Address, control and write data are registered beside the SRAM pins. Read data is written
    // into its slot two edges after the port register took the read.
    logic write_clock;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (spill),
        .test_enable (scan_en),
        .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock)
        sram_write_data <= commit_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
            read_q <= 1'b0;
            return_q <= 1'b0;
        end else begin
            sram_enable <= spill | grant;
            sram_write <= spill;
            read_q <= grant;
            return_q <= read_q;
        end
    end

    always_ff @(posedge clk) begin
        if (spill | grant)
            sram_address <= spill ? commit_beat : read_beat;
        if (grant)
            read_slot_q <= tail;
        return_slot_q <= read_slot_q;
    end

endmodule
