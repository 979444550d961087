# Ontinyent-SCH build
#
# make            hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, lane windows, pin table)
# make test       what CI runs
# make signoff    every level from a clean checkout, then the sign-off run and the own checks

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build
TOP := ontinyent_sch

# The open flow's folder, which holds the kit's views; the machine sets it, and this is where it sits there
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tools/*.mk))
