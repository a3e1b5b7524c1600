# Fault: the cost output's clock gate loses its test enable
s/ ( u_cost_gate\.u_icg SE )//
