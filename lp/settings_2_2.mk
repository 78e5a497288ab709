# Awka-AME release 2.2: flow settings over those of release 2.1

include lp/settings.mk

# Design
AME_BUILD = build/ame_1200_lp

# Hand-off views
VIEWS_DIR = views/2.2
