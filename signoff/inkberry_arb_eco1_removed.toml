# placeholder until the ECO stage lists its removed gates
[frozen]
except = ["FILLER*"]
