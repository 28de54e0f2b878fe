read_verilog -sv rtl/banksia_unorm8_align.sv tests/cases/mutants/converter_round_check.sv
hierarchy -top converter_round_check
proc

# mutant 8: bit 15 of the shifter input (scaled[7]) stuck at 1
copy banksia_unorm8_align align_mutant
copy converter_round_check round_mutant
chtype -map banksia_unorm8_align align_mutant round_mutant/u_align
rename -enumerate -pattern shift% align_mutant/t:$shr
mutate -mode const1 -module align_mutant -cell shift0 -port A -portbit 15

# every FP16 input rounds alike
miter -equiv -flatten -make_assert converter_round_check round_mutant miter
hierarchy -top miter
sat -verify -prove-asserts -show-inputs miter
