#!/bin/sh
# Usage: check_sdc.sh BASE_SDC ECO_SDC
# The ECO SDC must differ from the base SDC in the request budget line alone, set from 470 to 590 ps.
changes=$(diff "$1" "$2" | grep '^[<>]')
expected='< set request_budget 470
> set request_budget 590'
if [ "$changes" != "$expected" ]; then
    echo "FAIL eco sdc: $2 is not $1 with the request budget line alone set to 590"
    exit 1
fi
echo "PASS eco sdc: request budgets at 590 ps, the rest as in $1"
