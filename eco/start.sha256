38927567208ca79becd74cd61172949e7b76335882939f3d9e796f241cd62495  tile/final.gds
9a933e881ed0b20d56b4df54a57fc41ba0fecc73028d4eac0adceef5c8cbd16e  top/final.gds
