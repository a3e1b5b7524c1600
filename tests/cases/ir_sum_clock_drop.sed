# Deliberate test bug: the tile's clock gate sees 7 mV of drop on VDD
s/^u_gate\.icg,VDD,\(.*\),0\.69800$/u_gate.icg,VDD,\1,0.69300/
