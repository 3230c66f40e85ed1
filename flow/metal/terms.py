# registers of the ring node and the commit handshake that the metal revision's logic reads,
# and the terms that it needs, as functions of their states
REGISTERS = {
    "valid": "u_ring.u_node.in_valid$_SDFF_PP0_",
    "position0": "u_ring.u_node.in_position[0]$_DFFE_PP_",
    "position1": "u_ring.u_node.in_position[1]$_DFFE_PP_",
    "addressed": "u_ring.u_node.addressed$_DFFE_PP_",
    "write": "u_ring.u_node.command_write$_DFFE_PP_",
    "a0": "u_ring.u_node.command_address[0]$_DFFE_PP_",
    "a1": "u_ring.u_node.command_address[1]$_DFFE_PP_",
    "a2": "u_ring.u_node.command_address[2]$_DFFE_PP_",
    "a3": "u_ring.u_node.command_address[3]$_DFFE_PP_",
    "a4": "u_ring.u_node.command_address[4]$_DFFE_PP_",
    "a5": "u_ring.u_node.command_address[5]$_DFFE_PP_",
    "a6": "u_ring.u_node.command_address[6]$_DFFE_PP_",
    "request": "u_ring.u_commit.commit_request$_DFFE_PP_",
    "acknowledge": "u_ring.u_commit.u_acknowledge_sync.stage2$_DFF_P_",
    "reset_n": "u_ring_reset_sync.stage2$_DFF_P_",
}

_data_byte = "(valid & position1 & ~position0 & addressed)"
_commit = "(~a6 & a5 & ~a4 & ~a3 & ~a2 & ~a1 & ~a0)"
_identifier = "(a6 & a5 & a4 & a3 & a2 & a1 & a0)"
TERMS = {
    "data_byte": _data_byte,
    "read": f"({_data_byte} & ~write)",
    "write_access": f"({_data_byte} & write)",
    "commit_address": _commit,
    "identifier_address": _identifier,
    "commit_write": f"({_data_byte} & write & {_commit})",
    "commit_read": f"({_data_byte} & ~write & {_commit})",
    "identifier_read": f"({_data_byte} & ~write & {_identifier})",
    "busy": "(request | acknowledge)",
    "refused_write": f"({_data_byte} & write & {_commit} & (request | acknowledge))",
    "accepted_write": f"({_data_byte} & write & {_commit} & ~(request | acknowledge))",
    "ring_reset": "~reset_n",
    "a654": "(a6 & a5 & a4)",
    "a3210": "(a3 & a2 & a1 & a0)",
    "not_a3210": "(~a3 & ~a2 & ~a1 & ~a0)",
    "not_a64": "(~a6 & ~a4)",
}
