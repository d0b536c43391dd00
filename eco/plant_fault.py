"""Plants a deliberate test bug in the patched copy's RTL, for sign-off's fault check."""
import sys

SOURCE = "build/eco1/src/rtl/"
RULE = "    else if (clear_status || fill > high_water)\n      high_water <= fill;\n"
FAULTS = {
    # the restarting write is ignored
    "clear_ignored": [
        ("stream_out.sv", RULE, "    else if (fill > high_water)\n      high_water <= fill;\n"),
    ],
    # the mark takes the fill after the edge
    "fill_after_edge": [
        ("stream_out.sv", RULE,
         "    else if (clear_status || fill + 7'(accept) - 7'(take) > high_water)\n"
         "      high_water <= fill + 7'(accept) - 7'(take);\n"),
    ],
    # a sample offered at a full FIFO while one moves out is neither stored nor counted
    "drop_missed_with_pop": [
        ("stream_out.sv", "  assign drop = push_valid && full;\n", "  assign drop = push_valid && full && !take;\n"),
    ],
    # the frontend withholds a restart while the core sees a ctrl reset, as if the dropped access
    # had no effect
    "restart_lost_with_ctrl_reset": [
        ("frontend.sv", "  input  logic        scan_en,\n",
         "  input  logic        scan_en,\n  input  logic        ctrl_rst_seen_n,\n"),
        ("frontend.sv", "    .clear_status  (clear_stream_status),\n",
         "    .clear_status  (clear_stream_status && ctrl_rst_seen_n),\n"),
        ("julgoldite_ddc.sv", "    .answer_rdata      (frontend_resp_rdata),\n",
         "    .answer_rdata      (frontend_resp_rdata),\n    .ctrl_rst_seen_n   (ctrl_rst_seen_by_core_n),\n"),
    ],
}

name = sys.argv[1]
for file_name, original, fault in FAULTS[name]:
    path = SOURCE + file_name
    source = open(path).read()
    if source.count(original) != 1:
        raise SystemExit("plant_fault: %r is not in %s exactly once" % (original.strip(), path))
    open(path, "w").write(source.replace(original, fault))
print("plant_fault: %s planted in %s" % (name, ", ".join(sorted({SOURCE + entry[0] for entry in FAULTS[name]}))))
