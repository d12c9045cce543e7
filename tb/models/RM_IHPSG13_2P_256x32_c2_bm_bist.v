// Simulation model of the IHP two-port 256x32 SRAM, port A read and port B write only

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [7:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [7:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    reg [31:0] memory [0:255];
    reg [31:0] read_data;

    // time and word of the last access of each port
    realtime   read_time;
    reg  [7:0] read_address;
    realtime   write_time;
    reg  [7:0] write_address;
    realtime   read_collision_time;
    realtime   write_collision_time;

    initial begin
        read_time = -1.0;
        write_time = -2.0;
        read_collision_time = -3.0;
        write_collision_time = -3.0;
    end

    wire read_access = A_MEN && A_REN && !A_BIST_EN;
    wire write_access = B_MEN && B_WEN && !B_BIST_EN;

    // A read on the edge that writes its word is undefined. Each port updates its own record
    // with blocking assignments and checks the other's, so the port that runs second on a shared
    // edge sees both. Icarus ran a check on nonblocking records between their updates and
    // marked reads that did not collide.
    always @(posedge A_CLK) begin
        if (read_access) begin
            read_time = $realtime;
            read_address = A_ADDR;
            if (write_time == read_time && write_address == read_address) begin
                read_collision_time = read_time;
            end
            read_data <= memory[A_ADDR];
        end
    end

    always @(posedge B_CLK) begin
        if (write_access) begin
            write_time = $realtime;
            write_address = B_ADDR;
            if (read_time == write_time && read_address == write_address) begin
                write_collision_time = write_time;
            end
            memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
        end
    end

    // The mark holds until port A reads again
    assign A_DOUT = (read_collision_time == read_time || write_collision_time == read_time) ? 32'hxxxxxxxx : read_data;
    assign B_DOUT = 32'hxxxxxxxx;

    // the bank never writes on A, reads on B or runs BIST
    always @(posedge A_CLK) begin
        assert (!(A_MEN && A_WEN));
        assert (A_BIST_EN !== 1'b1);
        assert (A_DLY === 1'b1);
    end

    always @(posedge B_CLK) begin
        assert (!(B_MEN && B_REN));
        assert (B_BIST_EN !== 1'b1);
        assert (B_DLY === 1'b1);
    end

endmodule
