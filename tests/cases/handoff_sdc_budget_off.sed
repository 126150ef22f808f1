s/^set_input_delay 450\.0000 \(-clock \[get_clocks {core_clk}\] -max .*-reference_pin \)/set_input_delay 451.0000 \1/
