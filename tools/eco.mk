# Tools behind the ECO layout targets of flow/eco.mk

# place and route at four threads, so that an ECO can run beside the base flow
ECO_PNR_RUN := laypnr -exit -no_splash -threads 4
