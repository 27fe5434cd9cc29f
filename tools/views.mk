# Layout tool for the hand-off views, which run beside other jobs on four threads
VIEWS_PNR_RUN := laypnr -exit -no_splash -threads 4
