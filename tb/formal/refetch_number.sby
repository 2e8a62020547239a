[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang rpb_reset_sync.sv rpb_sync.sv rpb_clock_gate.sv rpb_refetch_fifo.sv refetch_number.sv --top refetch_number
prep -top refetch_number
setundef -zero -init

[files]
rtl/rpb_reset_sync.sv
rtl/rpb_sync.sv
rtl/rpb_clock_gate.sv
rtl/rpb_refetch_fifo.sv
tb/formal/refetch_number.sv
