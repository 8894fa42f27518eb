# bad input of the four-state check: writes a copy of a netlist in which the frame-started register of the
# input stage has lost its reset, so the frame number stays unknown until the status packet reads it
# python3 tests/cases/four_state_no_reset.py NETLIST COPY
import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(r"(\\u_input_stage\.frame_started\$\S*\s+\((?:(?!\);).)*?\.RESET_B\()([^)]*)(\))", re.S)
changed, count = pattern.subn(r"\g<1>1'b1\g<3>", text, count=1)
if count != 1:
    sys.exit("no reset pin found on u_input_stage.frame_started")
open(sys.argv[2], "w").write(changed)
