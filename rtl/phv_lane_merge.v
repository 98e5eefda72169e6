// Update lane merge for one macro word: the eight update lanes are matched
// against the word's four slots, SLOT_BASE to SLOT_BASE + 3, two bytes to a
// slot. A byte that two lanes hit takes the highest lane, and the mask marks
// every byte that some lane hit.
module phv_lane_merge #(
    parameter [6:0] SLOT_BASE = 7'd0
) (
    input  wire [55:0]  lane_slot,
    input  wire [15:0]  lane_enable,
    input  wire [127:0] lane_data,
    output reg  [63:0]  merge_data,
    output reg  [63:0]  merge_mask
);

    reg     taken;
    reg     hit;
    integer byte_index;
    integer lane;

    always @* begin
        merge_data = 64'd0;
        merge_mask = 64'd0;
        taken = 1'b0;
        hit = 1'b0;
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin
            taken = 1'b0;
            for (lane = 7; lane >= 0; lane = lane - 1) begin
                hit = lane_enable[2*lane + byte_index%2] && lane_slot[7*lane +: 7] == {SLOT_BASE[6:2], byte_index[2:1]};
                if (hit && !taken)
                    merge_data[8*byte_index +: 8] = lane_data[16*lane + 8*(byte_index%2) +: 8];
                taken = taken || hit;
            end
            merge_mask[8*byte_index +: 8] = {8{taken}};
        end
    end

endmodule
