module sch_port_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        issue,
    input  wire        pop_read,
    input  wire        root_valid,
    input  wire [8:0]  root_index,
    input  wire        drain_want,
    input  wire [8:0]  drain_index,
    output wire        drain_go,
    input  wire        push_want,
    input  wire [63:0] push_word,
    input  wire [1:0]  bank_ready,
    input  wire [7:0]  ready_word0,
    input  wire [7:0]  ready_word1,
    input  wire        prefer_bank,
    output wire        push_go,
    output wire        push_bank,
    output wire [8:0]  push_index,
    output wire [63:0] pop_data,
    output wire [63:0] drain_data
);

    reg push_waited;
    reg pop_bank;
    reg drain_bank;

    // phase owners
    // In issue cycles the root's bank is kept for the pop whether or not a
    // request arrives, so the push bank never depends on deq_req_valid.
    wire push_force = push_waited & ~issue & (|bank_ready);
    wire pop_bank_busy = issue & root_valid;

    assign drain_go = drain_want & ~issue & ~push_force;

    wire [1:0] bank_blocked;

    assign bank_blocked[0] = (pop_bank_busy & ~root_index[8]) | (drain_go & ~drain_index[8]);
    assign bank_blocked[1] = (pop_bank_busy & root_index[8]) | (drain_go & drain_index[8]);

    // push bank
    wire [1:0] bank_allowed = bank_ready & ~bank_blocked;

    assign push_bank = bank_allowed[prefer_bank] ? prefer_bank : ~prefer_bank;
    assign push_go = push_want & (|bank_allowed);
    assign push_index = {push_bank, push_bank ? ready_word1 : ready_word0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            push_waited <= 1'b0;
        else
            push_waited <= push_want & ~push_go;
    end

    // bank ports
    wire [1:0] bank_read;
    wire [1:0] bank_write;

    assign bank_read[0] = (issue & pop_read & ~root_index[8]) | (drain_go & ~drain_index[8]);
    assign bank_read[1] = (issue & pop_read & root_index[8]) | (drain_go & drain_index[8]);
    assign bank_write[0] = push_go & ~push_bank;
    assign bank_write[1] = push_go & push_bank;

    wire [7:0] read_word = issue ? root_index[7:0] : drain_index[7:0];
    wire [7:0] address0 = bank_write[0] ? ready_word0 : read_word;
    wire [7:0] address1 = bank_write[1] ? ready_word1 : read_word;
    wire [63:0] bank_data0;
    wire [63:0] bank_data1;

    sch_sram_256x64 bank0 (
        .clk(clk),
        .enable(bank_read[0] | bank_write[0]),
        .write(bank_write[0]),
        .read(bank_read[0]),
        .address(address0),
        .write_data(push_word),
        .write_mask({64{1'b1}}),
        .read_data(bank_data0)
    );

    sch_sram_256x64 bank1 (
        .clk(clk),
        .enable(bank_read[1] | bank_write[1]),
        .write(bank_write[1]),
        .read(bank_read[1]),
        .address(address1),
        .write_data(push_word),
        .write_mask({64{1'b1}}),
        .read_data(bank_data1)
    );

    // read data holds in the macro until the bank's next read
    always @(posedge clk) begin
        if (issue & pop_read)
            pop_bank <= root_index[8];
    end

    always @(posedge clk) begin
        if (drain_go)
            drain_bank <= drain_index[8];
    end

    assign pop_data = pop_bank ? bank_data1 : bank_data0;
    assign drain_data = drain_bank ? bank_data1 : bank_data0;

endmodule
