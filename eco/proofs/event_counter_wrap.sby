[tasks]
counter
saturating

[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc yices

[script]
counter: read_slang -D COUNTER=tau_event_counter --top event_counter_wrap clock_gate_model.sv tau_clock_gate.sv tau_event_counter.sv event_counter_wrap.sv
saturating: read_slang -D COUNTER=tau_event_counter_saturating --top event_counter_wrap clock_gate_model.sv tau_clock_gate.sv tau_event_counter_saturating.sv event_counter_wrap.sv
# only the harness's assertions are proven
chformal -remove t:$check a:src=*event_counter_wrap.sv* %d
prep -top event_counter_wrap
chformal -lower

[files]
clock_gate_model.sv
tau_clock_gate.sv
tau_event_counter.sv
tau_event_counter_saturating.sv
event_counter_wrap.sv
