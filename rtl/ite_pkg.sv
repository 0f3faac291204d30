// Shared sizes and codes of the engine core
package ite_pkg;

    // object kinds: node levels 0 to 3, data line, initialize
    localparam logic [2:0] OBJ_LINE = 3'd4;
    localparam logic [2:0] OBJ_INIT = 3'd5;

    localparam logic [1:0] OP_READ  = 2'd0;
    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_INIT  = 2'd2;

    localparam logic [1:0] RSP_COUNTER = 2'd0;
    localparam logic [1:0] RSP_LINE    = 2'd1;
    localparam logic [1:0] RSP_TAG     = 2'd2;
    localparam logic [1:0] RSP_INIT    = 2'd3;

    localparam logic [1:0] ST_PASS    = 2'd0;
    localparam logic [1:0] ST_FAIL    = 2'd1;
    localparam logic [1:0] ST_REFUSED = 2'd2;

    localparam logic [1:0] BEAT_NODE      = 2'd0;
    localparam logic [1:0] BEAT_READ_LINE = 2'd1;

    // node index of line L at level k
    function automatic logic [15:0] node_of(input logic [18:0] line, input logic [1:0] level);
        logic [15:0] node;
        case (level)
            2'd0:    node = line[18:3];
            2'd1:    node = {3'd0, line[18:6]};
            2'd2:    node = {6'd0, line[18:9]};
            default: node = {9'd0, line[18:12]};
        endcase
        return node;
    endfunction

    // slot of the path's counter inside the level k node
    function automatic logic [2:0] slot_of(input logic [18:0] line, input logic [1:0] level);
        logic [2:0] slot;
        case (level)
            2'd0:    slot = line[2:0];
            2'd1:    slot = line[5:3];
            2'd2:    slot = line[8:6];
            default: slot = line[11:9];
        endcase
        return slot;
    endfunction

    // cache set of node n at level k
    function automatic logic [5:0] set_of(input logic [15:0] node, input logic [1:0] level);
        return node[5:0] ^ {level, level, level};
    endfunction

endpackage
