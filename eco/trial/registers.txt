u_back.u_detector.factor[0]$_DFFE_PP_
u_back.u_detector.factor[1]$_DFFE_PP_
u_back.u_detector.factor[2]$_DFFE_PP_
u_back.u_detector.factor[3]$_DFFE_PP_
u_back.u_detector.factor[4]$_DFFE_PP_
u_back.u_detector.factor[5]$_DFFE_PP_
u_back.u_detector.factor[6]$_DFFE_PP_
u_back.u_detector.factor[7]$_DFFE_PP_
