// ============================================================================
// bench_helpers.vh  Check reporting and table test words
// ============================================================================

task check(input condition, input [8*56-1:0] name);
    begin
        if (condition) begin
            passed = passed + 1;
            $display("PASS %0s", name);
        end else begin
            failed = failed + 1;
            $display("FAIL %0s at %0t", name, $realtime);
        end
    end
endtask

// Word of a set, addressed by its SDRAM word address
function [31:0] pattern(input [21:0] word_address);
    reg [31:0] mixed;
    begin
        mixed   = {10'd0, word_address} * 32'h9E3779B1;
        pattern = mixed ^ {mixed[15:0], mixed[31:16]} ^ 32'h5A17C3E1;
    end
endfunction
