`verilator_config
// Kit cell models are not the project's code
lint_off -file "*/asap7sc7p5t_*"
lint_off -rule SPECIFYIGN
// Unused select outputs are left open on purpose
lint_off -rule PINCONNECTEMPTY
