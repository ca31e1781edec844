#!/usr/bin/env bash
# Top netlist of the 1 GHz grade for checks that need no layout
exec bash "$(dirname "$0")/top_netlist_build.sh" 1ghz
