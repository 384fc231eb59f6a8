# Layout settings for cianjur_pf C1: C0's settings, floorplan and clock schedule

include $(dir $(lastword $(MAKEFILE_LIST)))/../c0/config.mk

export FLOW_VARIANT = c1
