# expect: the proof fails, as requests are numbered from 1 after a core reset
s/value <= {request_number, request_data};/value <= {request_number + 16'd1, request_data};/
