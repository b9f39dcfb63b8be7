[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_rdata", "u_core_regs.response_error"]
reason = "held from the acknowledge until the request falls, and taken by APB only after the synchronized acknowledge"
