// Extraction profiles: sixteen tables of sixteen field selects, written from
// the register port through a three-word staging register. Writing word 3 of a
// table copies the staging words and the new word into the table in one cycle,
// so a key is always built from one whole profile.
module phv_profiles (
    input  wire         clk,
    input  wire         test_enable,

    // register port
    input  wire         access,
    input  wire         access_write,
    input  wire [7:0]   access_address,
    input  wire [31:0]  write_data,
    input  wire [7:0]   read_address,
    output wire [31:0]  read_word,

    // extraction pipeline
    input  wire [3:0]   table_select,
    output wire [127:0] profile
);

    wire [95:0]   staging;
    wire [2047:0] tables;
    wire          write;
    wire [5:0]    address;

    assign write = access && access_write && access_address[7:6] == 2'b00;
    assign address = access_address[5:0];

    // staging words
    genvar w;
    generate
        for (w = 0; w < 3; w = w + 1) begin : stage
            wire       word_clk;
            reg [31:0] word;

            phv_clock_gate gate (
                .clk         (clk),
                .enable      (write && address[1:0] == w),
                .test_enable (test_enable),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word <= write_data;
            end

            assign staging[32*w +: 32] = word;
        end
    endgenerate

    // tables
    genvar t;
    generate
        for (t = 0; t < 16; t = t + 1) begin : profile_table
            wire        table_clk;
            reg [127:0] selects;

            phv_clock_gate gate (
                .clk         (clk),
                .enable      (write && address == 4 * t + 3),
                .test_enable (test_enable),
                .gated_clk   (table_clk)
            );

            always @(posedge table_clk) begin
                selects <= {write_data, staging};
            end

            assign tables[128*t +: 128] = selects;
        end
    endgenerate

    assign read_word = tables[32*read_address[5:0] +: 32];
    assign profile = tables[128*table_select +: 128];

endmodule
