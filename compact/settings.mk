# Awka-AME release 3.0: flow settings over those of release 2.2

include lp/settings_2_2.mk

# Design
AME_BUILD = build/ame_compact
AME_RTL = $(sort $(wildcard $(AME_BUILD)/src/rtl/*.sv))
