# expect: the proof fails, as the number skips 0 after 65,535
# harness: -G TAG_RESET=65520
s/request_number\( *\)<= 16'd0;/request_number\1<= 16'd65520;/
s/request_number <= request_number + 16'd1;/request_number <= request_number == 16'hFFFF ? 16'd1 : request_number + 16'd1;/
