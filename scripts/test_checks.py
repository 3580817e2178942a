#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys

CASES = "tests/cases/checks"
SCRIPTS = "scripts"


def arguments():
    parser = argparse.ArgumentParser(description="Run the check scripts on their own good and bad inputs.")
    parser.add_argument("--out", default="build/checks/tests")
    parser.add_argument("--only", help="cases whose name contains this text")
    return parser.parse_args()


def python(script, *words):
    return [sys.executable, f"{SCRIPTS}/{script}", *words]


def spares(case, *words, plan="spares_plan.tcl"):
    return python("check_spares.py", f"{CASES}/spares_{case}/layout.def", "--plan", f"{CASES}/{plan}", *words)


def cases(out):
    timer = shlex.split(os.environ.get("TIMER", ""))
    clock = {"CLOCK_DB": f"{CASES}/clock_skewed.def", "CLOCK_SDC": f"{CASES}/clock_case.sdc",
             "CLOCK_LATENCY_MAX_PS": "500", "CLOCK_SKEW_MAX_PS": "250", "CLOCK_MACRO_SKEW_MAX_PS": "400"}
    # name, command, extra environment, expected exit (0 pass, 1 fail, 2 cannot run), and text the verdict must hold
    return [
        ("scan good", python("check_scan_chains.py", f"{CASES}/scan_good.v", "--out", f"{out}/scan_good"), {}, 0),
        ("scan gated output", python("check_scan_chains.py", f"{CASES}/scan_gated_output.v",
                                     "--out", f"{out}/scan_gated"), {}, 0, "1 of them ending in a gate on scan_en"),
        ("scan broken chain", python("check_scan_chains.py", f"{CASES}/scan_broken_chain.v",
                                     "--out", f"{out}/scan_broken"), {}, 1),
        ("scan stuck enable", python("check_scan_chains.py", f"{CASES}/scan_stuck_enable.v",
                                     "--out", f"{out}/scan_stuck"), {}, 1),
        ("scan spare chained", python("check_scan_chains.py", f"{CASES}/scan_spare_chained.v",
                                      "--out", f"{out}/scan_spare_chained"), {}, 0, "1 spare flops off the chains"),
        ("scan spare astray", python("check_scan_chains.py", f"{CASES}/scan_spare_astray.v",
                                     "--out", f"{out}/scan_spare_astray"), {}, 1),
        ("scan missing netlist", python("check_scan_chains.py", f"{CASES}/none.v", "--out", f"{out}/scan_none"), {}, 2),
        ("known outputs unreset", python("check_known_outputs.py", "--files", f"{CASES}/known_outputs_unreset.v",
                                         "--macros", "--out", f"{out}/known_unreset"), {}, 1),
        ("slvt good", python("check_slvt_share.py", f"{CASES}/scan_good.v"), {}, 0),
        ("slvt heavy", python("check_slvt_share.py", f"{CASES}/slvt_heavy.def"), {}, 1),
        ("passthru good", python("check_passthru.py", f"{CASES}/passthru_good.v"), {}, 0),
        ("passthru bad", python("check_passthru.py", f"{CASES}/passthru_bad.v"), {}, 1),
        ("passthru scan required", python("check_passthru.py", f"{CASES}/passthru_good.v", "--scan", "yes"), {}, 1),
        ("passthru scan wiring", python("check_passthru.py", f"{CASES}/passthru_scan_good.v", "--scan", "yes"), {}, 0,
         "6 stage outputs also carry scan wiring, 2 of them to a scan_out port"),
        ("passthru shared beside scan wiring", python("check_passthru.py", f"{CASES}/passthru_scan_bad.v",
                                                      "--scan", "yes"), {}, 1, "0 of 4 bits"),
        ("pins good", python("check_pins.py", f"{CASES}/pins_good.def"), {}, 0),
        ("pins misplaced", python("check_pins.py", f"{CASES}/pins_misplaced.def"), {}, 1),
        ("pins against base", python("check_pins.py", f"{CASES}/pins_moved.def", "--base", f"{CASES}/pins_good.def"),
         {}, 1),
        ("clock tree within limits", timer + [f"{SCRIPTS}/check_clock_tree.tcl"], clock, 0,
         "over 2 flop clock pins"),
        ("clock tree skewed", timer + [f"{SCRIPTS}/check_clock_tree.tcl"], dict(clock, CLOCK_SKEW_MAX_PS="50"), 1),
        ("clock tree macros skewed", timer + [f"{SCRIPTS}/check_clock_tree.tcl"],
         dict(clock, CLOCK_MACRO_SKEW_MAX_PS="50"), 1, "2 macro clock pins"),
        ("clock tree late", timer + [f"{SCRIPTS}/check_clock_tree.tcl"], dict(clock, CLOCK_LATENCY_MAX_PS="100"), 1),
        ("clock tree without limit", timer + [f"{SCRIPTS}/check_clock_tree.tcl"], {"CLOCK_DB": clock["CLOCK_DB"]}, 2),
        ("clock tree without macro limit", timer + [f"{SCRIPTS}/check_clock_tree.tcl"],
         {key: value for key, value in clock.items() if key != "CLOCK_MACRO_SKEW_MAX_PS"}, 2),
        ("models correlate", python("check_models.py", f"{CASES}/models_good", "--modes", "func"), {}, 0, "4 groups"),
        ("models optimistic", python("check_models.py", f"{CASES}/models_optimistic", "--modes", "func"), {}, 1,
         "1 failures"),
        ("models pessimistic", python("check_models.py", f"{CASES}/models_pessimistic", "--modes", "func"), {}, 1,
         "1 failures"),
        ("models without a path", python("check_models.py", f"{CASES}/models_no_path", "--modes", "func"), {}, 1,
         "1 failures"),
        ("models missing a result", python("check_models.py", f"{CASES}/models_missing", "--modes", "func"), {}, 2,
         "cannot run"),
        ("models unparsed line", python("check_models.py", f"{CASES}/models_unparsed", "--modes", "func"), {}, 2,
         "cannot run"),
        ("gds same but for dates", python("same_gds.py", f"{CASES}/gds_first.gds", f"{CASES}/gds_redated.gds"), {}, 0,
         "dates of 2 left out"),
        ("gds box moved", python("same_gds.py", f"{CASES}/gds_first.gds", f"{CASES}/gds_moved.gds"), {}, 1),
        ("match nets found", python("match_nets.py", f"{CASES}/match_case.v", "--target", "or_ab={a}|{b}",
                                    "--identity", "z={z}==~(~({a}&{b})&{c}|{r0/QN})"), {}, 0,
         "1 of 1 identities hold"),
        ("match nets wrong identity", python("match_nets.py", f"{CASES}/match_case.v",
                                             "--identity", "z={z}==~({a}&{b}&{c}|{r0/QN})"), {}, 1),
        ("match nets no such net", python("match_nets.py", f"{CASES}/match_case.v", "--target", "xor={a}^{b}"), {}, 1),
        ("match nets missing netlist", python("match_nets.py", f"{CASES}/none.v", "--target", "a={a}"), {}, 2),
        ("gds layers in metal", python("gds_layers.py", f"{CASES}/gds_layers_first.gds", f"{CASES}/gds_layers_metal.gds",
                                       "--fixed", "base"), {}, 0, "2 of 3 layers changed (20/0, 30/0)"),
        ("gds layers in the base", python("gds_layers.py", f"{CASES}/gds_layers_first.gds",
                                          f"{CASES}/gds_layers_base.gds", "--fixed", "base"), {}, 1, "11/0"),
        ("gds layers cut short", python("gds_layers.py", f"{CASES}/gds_layers_first.gds", f"{CASES}/gds_cut.gds"),
         {}, 2, "cannot run"),
        ("gds cut short", python("same_gds.py", f"{CASES}/gds_first.gds", f"{CASES}/gds_cut.gds"), {}, 2),
        ("spares good", spares("good"), {}, 0, "3 clusters, 18 spare cells, 0 used"),
        ("spares used and listed", spares("used", "--used", "spare_ctl0_NAND2x1_0"), {}, 0, "1 used"),
        ("spares used and not listed", spares("used"), {}, 1, "inputs_tied, outputs_open"),
        ("spares chained", spares("chained", "--used", "spare_ctl0_SDFHx1_0"), {}, 0, "1 used"),
        ("spares half chained", spares("half_chained", "--used", "spare_ctl0_SDFHx1_0"), {}, 1, "inputs_tied"),
        ("spares tied across clusters", spares("untied"), {}, 1, "tie_cells, inputs_tied"),
        ("spares on the clock", spares("clock"), {}, 1, "clock_and_scan"),
        ("spares on a chain", spares("scan"), {}, 1, "clock_and_scan"),
        ("spares in a macro keep-out", spares("halo"), {}, 1, "macro_halos, places"),
        ("spares missing a cell", spares("missing"), {}, 1, "count_and_mix"),
        ("spares missing a cluster", spares("uncovered"), {}, 1, "coverage"),
        ("spares missing layout", spares("none"), {}, 2, "cannot run"),
        ("spares tie nets split", spares("tie_split", plan="spares_plan_tie_loads.tcl"), {}, 0,
         "3 clusters, 24 spare cells, 0 used"),
        ("spares tie net overloaded", spares("tie_overloaded", plan="spares_plan_tie_loads.tcl"), {}, 1, "tie_loads"),
        ("spares tie nets split without a limit", spares("tie_split"), {}, 1, "count_and_mix"),
        ("case files current", [sys.executable, f"{CASES}/make_cases.py", "--check"], {}, 0),
    ]


def main():
    options = arguments()
    if not os.environ.get("TIMER"):
        print("TIMER is not set (the command that runs a timing Tcl script)")
        return 2
    passed = 0
    failed = 0
    for name, command, extra, expected, *wanted in cases(options.out):
        if options.only and options.only not in name:
            continue
        environment = dict(os.environ, **extra)
        for key in ("CLOCK_SKEW_MAX_PS", "CLOCK_MACRO_SKEW_MAX_PS", "CLOCK_LATENCY_MAX_PS", "CLOCK_SDC", "CLOCK_SPEF"):
            if key not in extra:
                environment.pop(key, None)
        result = subprocess.run(command, env=environment, capture_output=True, text=True)
        verdicts = [line for line in result.stdout.splitlines() if " PASS " in line or " FAIL " in line
                    or line.endswith((" PASS", " FAIL"))]
        verdict = verdicts[-1] if verdicts else "(no verdict line)"
        if result.returncode == expected and verdicts and all(words in verdict for words in wanted):
            passed += 1
            print(f"ok   {name}: exit {result.returncode}: {verdict}")
        else:
            failed += 1
            missing = "".join(f" (without '{words}')" for words in wanted if words not in verdict)
            print(f"FAIL {name}: exit {result.returncode}, expected {expected}{missing}: {verdict}")
            for line in (result.stdout + result.stderr).splitlines()[-10:]:
                print(f"     {line}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
