# Deliberate test bug: cost_value loses its output delays
s/ cost_value\*//
