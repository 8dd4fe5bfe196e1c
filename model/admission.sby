[tasks]
shared shared_group proof_input
pairs pairs_group proof_input
ports ports_group proof_input
bad_shared shared_group bad_input
bad_pairs pairs_group bad_input
bad_ports ports_group bad_input

[options]
mode prove
depth 2
timeout 2400

[engines]
smtbmc z3

[script]
read_rtlil miter.il
prep -top rse_merge_buffer_miter
shared_group: chformal -assert -remove c:*_pair_check c:*_port_check
pairs_group: chformal -assert -remove t:$check c:*_pair_check %d
ports_group: chformal -assert -remove t:$check c:*_port_check %d

[files]
proof_input: miter.il build/model/admission/proof/miter.il
bad_input: miter.il build/model/admission/bad/miter.il
