#!/bin/bash
# ------------------------------------------------------------------
# metal_eco_rounds.sh   Routing rounds of the metal-only stage
# ------------------------------------------------------------------

# Each round routes the changed nets in the scratch session (flow/metal_eco_route.tcl), splices
# their wiring into the patched DEF (scripts/def_splice.py), reads it into the patched database
# (flow/metal_eco_final.tcl) and runs the router's checker around the changed nets
# (flow/metal_eco_check.tcl). A marker on a changed net becomes a keep-out for the next round.
# The stage fails when markers are left after the last round, or when any step fails.
#
# Environment: ECO_BUILD, ECO_OPENROAD (the OpenROAD command line), ECO_ROUNDS (default 4), and
# ECO_FIRST_ROUND (default 1): a later first round resumes with the keep-outs of the rounds before
# it, which gives the same result as a run from round 1, since each round routes from the patched
# DEF and the keep-out file alone.

set -u
stage=metal_eco
rounds=${ECO_ROUNDS:-4}
export ECO_STAGE=$stage ECO_OUT=6_final

# A database of a round that failed or was stopped is never left as the stage's result
trap 'status=$?; [ $status -eq 0 ] || rm -f "$ECO_BUILD/6_final.odb"; exit $status' EXIT
first=${ECO_FIRST_ROUND:-1}
rm -f "$ECO_BUILD/6_final.odb"
if [ "$first" -eq 1 ]; then
    rm -f "$ECO_BUILD/${stage}_keepout.txt" "$ECO_BUILD"/${stage}_check_*.rpt
elif [ ! -f "$ECO_BUILD/${stage}_keepout.txt" ]; then
    echo "metal_eco_rounds: no keep-outs to resume round $first from"
    exit 1
fi
for round in $(seq "$first" "$rounds"); do
    echo "metal_eco_rounds: round $round"
    ECO_LAST_ROUND=$([ "$round" -eq "$rounds" ] && echo 1 || echo 0) \
        $ECO_OPENROAD -log "$ECO_BUILD/${stage}_route_$round.log" flow/metal_eco_route.tcl || exit 1
    python3 scripts/def_splice.py "$ECO_BUILD/${stage}_patched.def" "$ECO_BUILD/${stage}_routed.def" \
        "$ECO_BUILD/${stage}_routed_nets.txt" "$ECO_BUILD/${stage}_spliced.def" || exit 1
    $ECO_OPENROAD -log "$ECO_BUILD/6_final_$round.log" flow/metal_eco_final.tcl || exit 1
    # The database must write back the spliced DEF exactly
    python3 scripts/def_wires.py "$ECO_BUILD/${stage}_spliced.def" "$ECO_BUILD/6_final.def" \
        --changed /dev/null || exit 1
    ECO_ROUND=$round $ECO_OPENROAD -log "$ECO_BUILD/${stage}_check_$round.log" flow/metal_eco_check.tcl
    status=$?
    if [ $status -eq 0 ]; then
        echo "metal_eco_rounds: no marker on a changed net after round $round"
        exit 0
    fi
    if [ $status -ne 3 ]; then
        echo "metal_eco_rounds: the check of round $round did not run (status $status)"
        exit 1
    fi
done
echo "metal_eco_rounds: markers on changed nets are left after $rounds rounds"
exit 1
