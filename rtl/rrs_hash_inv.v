// ============================================================================
// rrs_hash_inv.v
// Inverse of the keyed Feistel row hash
// ============================================================================

module rrs_hash_inv (
    input  wire [63:0] key,
    input  wire [21:0] hash,
    output wire [21:0] value
);

    // Round function
    function [10:0] mix;
        input [10:0] half;
        input [10:0] round_key;
        reg   [10:0] t;
        begin
            t = half ^ round_key;
            mix = t ^ ({t[9:0], t[10]} & {t[8:0], t[10:9]}) ^ {t[5:0], t[10:6]};
        end
    endfunction

    wire [10:0] right1;
    wire [10:0] right2;
    wire [10:0] right3;
    wire [10:0] left0;
    wire [10:0] right0;

    assign right2 = hash[21:11];
    assign right3 = hash[10:0];

    // Rounds 2 to 0
    assign right1 = right3 ^ mix(right2, key[32:22]);
    assign right0 = right2 ^ mix(right1, key[21:11]);
    assign left0 = right1 ^ mix(right0, key[10:0]);

    assign value = {left0, right0};

endmodule
