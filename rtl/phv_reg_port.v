// Register port: four-phase handshake on reg_clk, carried into the core clock
// by a request level and a done level, each through a two-flop synchronizer.
// The address and write data are held in reg_clk flops and the read data in
// clk flops, and each side samples the other's register only while the level
// it has synchronized says that register is stable. A read takes the held
// address into a core register first and the read value one edge later, so
// the only path that crosses is the address register's input.
module phv_reg_port (
    // register clock side
    input  wire        reg_clk,
    input  wire        reg_reset_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    // core side
    input  wire        clk,
    input  wire        core_reset_n,
    output wire        access,
    output wire        access_write,
    output wire [7:0]  access_address,
    output wire [31:0] access_wdata,
    output wire [7:0]  read_address,
    input  wire [31:0] profile_word,
    input  wire [6:0]  free_count,
    input  wire [1:0]  error
);

    localparam STATUS_ADDRESS = 8'h40;
    localparam ERROR_ADDRESS = 8'h41;

    reg         request_level;
    reg         acknowledge;
    reg         held_write;
    reg [7:0]   held_address;
    reg [31:0]  held_wdata;
    reg [31:0]  read_word;
    wire        done_seen;

    reg         done_level;
    reg         read_step;
    reg [7:0]   core_address;
    reg [31:0]  core_rdata;
    reg [31:0]  read_value;
    wire        request_seen;

    // register clock side
    always @(posedge reg_clk) begin
        if (!reg_reset_n) begin
            request_level <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (!request_level && !acknowledge && reg_req && !done_seen)
                request_level <= 1'b1;
            if (request_level && acknowledge && !reg_req)
                request_level <= 1'b0;
            if (request_level && !acknowledge && done_seen)
                acknowledge <= 1'b1;
            if (!request_level && acknowledge && !done_seen)
                acknowledge <= 1'b0;
        end
    end

    always @(posedge reg_clk) begin
        if (!request_level && !acknowledge && reg_req && !done_seen) begin
            held_write <= reg_write;
            held_address <= reg_addr;
            held_wdata <= reg_wdata;
        end
    end

    always @(posedge reg_clk) begin
        if (!reg_reset_n)
            read_word <= 32'd0;
        else if (request_level && !acknowledge && done_seen)
            read_word <= core_rdata;
    end

    phv_sync done_sync (
        .clk (reg_clk),
        .d   (done_level),
        .q   (done_seen)
    );

    assign reg_ack = acknowledge;
    assign reg_rdata = read_word;

    // core side
    phv_sync request_sync (
        .clk (clk),
        .d   (request_level),
        .q   (request_seen)
    );

    // An access seen during a core reset waits, so it completes after the reset.
    assign access = request_seen && !done_level && !read_step && core_reset_n;
    assign access_write = held_write;
    assign access_address = held_address;
    assign access_wdata = held_wdata;

    // The access edge takes the address, and the edge after it the read value
    // and the done level; a write has taken effect at the access edge.
    always @(posedge clk) begin
        if (access)
            core_address <= held_address;
    end

    assign read_address = core_address;

    always @* begin
        if (core_address[7:6] == 2'b00)
            read_value = profile_word;
        else if (core_address == STATUS_ADDRESS)
            read_value = {25'd0, free_count};
        else if (core_address == ERROR_ADDRESS)
            read_value = {30'd0, error};
        else
            read_value = 32'd0;
    end

    always @(posedge clk) begin
        read_step <= access;
        done_level <= read_step || (done_level && request_seen);
    end

    always @(posedge clk) begin
        if (read_step)
            core_rdata <= read_value;
    end

endmodule
