// Sends the committed settings to the lanes, one item a cycle.
module settings_sender (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_rst_core_n,
    input  logic        commit,            // one core cycle
    input  logic [15:0] threshold,         // committed set, configuration domain
    input  logic [23:0] floor,
    input  logic [3:0]  gauge,
    input  logic [15:0] scale,
    input  logic [2:0]  gain,
    output logic        set_valid,
    output logic [3:0]  set_addr,
    output logic [31:0] set_data,
    output logic        settings_stale
);

    localparam logic [2:0] END_ITEM    = 3'd5;
    localparam logic [3:0] END_ADDRESS = 4'd15;

    logic        done;                     // set sent since the last reset or commit
    logic [2:0]  item;
    logic [2:0]  next_item;
    logic        send;
    logic [23:0] item_data;                // no setting is wider than 24 bits
    logic [23:0] set_value;

    // A commit restarts the set from item 0, even in mid-set
    assign next_item = commit ? 3'd0 : item;
    assign send = commit | ~done;

    always_comb begin
        case (next_item)
            3'd0:    item_data = {8'd0, threshold};
            3'd1:    item_data = floor;
            3'd2:    item_data = {20'd0, gauge};
            3'd3:    item_data = {8'd0, scale};
            3'd4:    item_data = {21'd0, gain};
            default: item_data = 24'd0;
        endcase
    end

    // SEQUENCE
    // Either reset leaves the sender at item 0, so the set goes out as soon as
    // both resets have ended.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done           <= 1'b0;
            item           <= 3'd0;
            set_valid      <= 1'b0;
            settings_stale <= 1'b1;
        end else if (!cfg_rst_core_n) begin
            done           <= 1'b0;
            item           <= 3'd0;
            set_valid      <= 1'b0;
            settings_stale <= 1'b1;
        end else begin
            set_valid      <= send;
            settings_stale <= send;
            if (send) begin
                item <= next_item + 3'd1;
                done <= next_item == END_ITEM;
            end
        end
    end

    // BUS DATA
    always_ff @(posedge clk) begin
        if (send) begin
            set_addr <= (next_item == END_ITEM) ? END_ADDRESS : {1'b0, next_item};
            set_value <= item_data;
        end
    end

    assign set_data = {8'd0, set_value};

endmodule
