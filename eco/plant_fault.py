"""Plants a deliberate test bug in the patched copy's high-water mark, for sign-off's fault check."""
import sys

PATH = "build/eco1/src/rtl/stream_out.sv"
RULE = "    else if (clear_status || fill > high_water)\n      high_water <= fill;\n"
FAULTS = {
    # the restarting write is ignored
    "clear_ignored": "    else if (fill > high_water)\n      high_water <= fill;\n",
    # the mark takes the fill after the edge
    "fill_after_edge": "    else if (clear_status || fill + 7'(accept) - 7'(take) > high_water)\n"
                       "      high_water <= fill + 7'(accept) - 7'(take);\n",
}

source = open(PATH).read()
if source.count(RULE) != 1:
    raise SystemExit("plant_fault: the high-water rule is not in %s" % PATH)
open(PATH, "w").write(source.replace(RULE, FAULTS[sys.argv[1]]))
print("plant_fault: %s planted in %s" % (sys.argv[1], PATH))
